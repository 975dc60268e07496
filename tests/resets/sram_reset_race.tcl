# LAYOUT AT ONE CORNER
if {![file exists $env(DEF)]} {
    puts "sram_reset_race: FAIL $env(DEF) does not exist"
    exit 1
}
foreach lef [list $env(TECH_LEF) $env(CELL_LEF) {*}$env(MACRO_LEFS)] {
    read_lef $lef
}
set corner $env(CORNER)
set suffix [string toupper $corner]
read_liberty $env(${suffix}_LIB)
foreach lib $env(MACRO_${suffix}_LIBS) {
    read_liberty $lib
}
read_def $env(DEF)
read_spef $env(SPEF)

# CONSTRAINTS
# The fall of rst_n is timed as an input at the clock edge, so that its arrivals through the clear arcs of the
# reset synchronizers and of the core's registers can be compared with one another.
set sta_preset_clear_arcs_enabled 1
create_clock -name clk -period 10.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports rst_n]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# SRAM PIN RESET
# The second stage of the core reset synchronizer's second chain, and every register that its reset reaches.
set hold2 [get_cells -quiet u_core_reset_sync.hold2*]
if {[llength $hold2] != 1} {
    puts "sram_reset_race: FAIL the layout has no SRAM pin reset (u_core_reset_sync.hold2)"
    exit 1
}
set registers {}
set queue [get_nets -of_objects [get_pins [get_full_name $hold2]/Q]]
set seen {}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set name [get_property $pin lib_pin_name]
        if {$name in {RESET_B SET_B}} {
            lappend registers [get_full_name $cell]
        } elseif {[regexp {^sg13g2_(buf|inv|mux2|dlygate)} [get_property $cell ref_name]]} {
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                foreach next [get_nets -quiet -of_objects $out] {
                    lappend queue $next
                }
            }
        }
    }
}
set data_pins {}
foreach register [lsort -unique $registers] {
    set pin [get_pins -quiet $register/D]
    if {$pin ne ""} {
        lappend data_pins $pin
    }
}
if {[llength $data_pins] == 0} {
    puts "sram_reset_race: FAIL no register takes the SRAM pin reset"
    exit 1
}

# THE RACE
# A fall that hold2 misses at an edge must not yet have changed the data pin of a register on that reset at the
# same edge. With the fall as an input at an edge of a clock of period T, hold2's setup slack is T plus its clock
# arrival, less its setup and the latest fall at its data pin, and a register's hold slack is the earliest change
# at its data pin less its clock arrival and hold. Their sum less T is the margin between the two, clock skew
# included.
set period 10.0
proc ns {seconds} {
    return [expr {abs($seconds) < 1e-3 ? $seconds * 1e9 : $seconds}]
}

# Each search's paths are read before the next search, which frees them.
set stage [get_pins [get_full_name $hold2]/D]
set latest [lindex [find_timing_paths -path_delay max -fall_from [get_ports rst_n] -to $stage] 0]
if {$latest eq ""} {
    puts "sram_reset_race: FAIL no path from the fall of rst_n to hold2"
    exit 1
}
set late [ns [$latest data_arrival_time]]
set setup_slack [ns [$latest slack]]
set earliest [lindex [find_timing_paths -path_delay min -fall_from [get_ports rst_n] -to $data_pins] 0]
if {$earliest eq ""} {
    puts "sram_reset_race: FAIL no path from the fall of rst_n to the registers on the SRAM pin reset"
    exit 1
}
set early [ns [$earliest data_arrival_time]]
set hold_slack [ns [$earliest slack]]
set register [get_full_name [get_cells -of_objects [$earliest pin]]]
set margin [expr {$setup_slack + $hold_slack - $period}]
puts [format "sram_reset_race: %s %d registers on the SRAM pin reset; fall at hold2 %.3f ns, earliest change %.3f ns\
 at %s; margin %.3f ns with setup, hold and clock skew" $corner [llength $data_pins] $late $early $register $margin]
if {$margin < $env(RACE_MARGIN)} {
    puts [format "sram_reset_race: FAIL %s margin %.3f ns is below %s ns" $corner $margin $env(RACE_MARGIN)]
    exit 1
}
puts "sram_reset_race: PASS $corner"
