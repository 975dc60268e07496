# ROUTED LAYOUT AT THE SLOW CORNER
foreach lef [list $env(TECH_LEF) $env(CELL_LEF) {*}$env(MACRO_LEFS)] {
    read_lef $lef
}
read_liberty $env(SLOW_LIB)
foreach lib $env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_def $env(DEF)
set MODE func
set ::clock_tree_built 1
read_sdc $env(SDC)
read_spef $env(SPEF)

# SETUP AT EACH SRAM
# Every pin group of every SRAM: the worst slack of paths into its inputs and out of its read data, with the clock
# pin's arrival against the registers' mean.
proc worst_slack {pins} {
    set worst Inf
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set arrivals {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend arrivals $arrival
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# SRAMS
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [string map {\\ ""} [$inst getName]]
    }
}
if {![llength $macros]} {
    error "sram_paths: the layout holds no SRAM"
}

set report [open $env(REPORT) w]
puts $report [format "%-36s %-4s %6s  %s" SRAM port lead "worst setup slack by pin group (ns)"]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {$name ni $macros} continue
    set pins [dict create]
    foreach pin [get_pins -of_objects $cell] {
        dict set pins [get_property $pin lib_pin_name] $pin
    }
    foreach port {A B} {
        if {![dict exists $pins ${port}_CLK]} continue
        set lead [expr {$mean - [get_property [dict get $pins ${port}_CLK] arrival_max_rise]}]
        set groups {}
        foreach {group patterns} [list address ${port}_ADDR* enables "${port}_MEN ${port}_WEN ${port}_REN" \
                                      "write data" "${port}_DIN* ${port}_BM*" "read data" ${port}_DOUT*] {
            set members {}
            dict for {pin_name pin} $pins {
                foreach pattern $patterns {
                    if {[string match $pattern $pin_name]} {
                        lappend members $pin
                    }
                }
            }
            if {$group eq "read data"} {
                set loads {}
                foreach pin $members {
                    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                        lappend loads $load
                    }
                }
                set members $loads
            }
            if {[llength $members] == 0} continue
            lappend groups [format "%s %.3f" $group [worst_slack $members]]
        }
        puts $report [format "%-36s %-4s %6.3f  %s" $name $port $lead [join $groups ", "]]
    }
}
puts $report [format "lead: the clock pin's arrival ahead of the registers' mean (%.3f ns over %d registers)" \
    $mean [llength $arrivals]]
close $report
