set ::clock_tree_built 1
source flow/scripts/open_layout.tcl
source flow/scripts/free_scan_enable.tcl

# SIGN-OFF'S MARGIN
# Sign-off times the slow corner with its wires 12% above the nominal extraction that the layout tool's timer uses.
# On the derivative's first layout that put the LMS update's path into a table pin register 0.46 ns lower in
# sign-off than here (+0.333 against -0.129 ns), so setup is repaired to the level's margin on the extracted routes.
extract_parasitics -ext_model_file [file dirname $env(LAYER_RC)]/rcx_patterns.rules -for_timing

# The paths from the SRAM pin reset through the clears of the registers at the SRAM pins must settle before the
# SRAMs' next edge, which the timer sees only with its clear arcs on (the own check check-sram-reset-race). Only
# those registers' clear arcs are turned on: through the core reset's clears every register would be a path from
# the reset pin, which asserts at any time.
set pin_registers [dict create]
set hold2 [get_cells -quiet u_core_reset_sync.hold2*]
if {[llength $hold2] == 1} {
    set queue [get_nets -of_objects [get_pins [get_full_name $hold2]/Q]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} {
                dict set pin_registers [get_full_name $cell] 1
            } elseif {[regexp {^sg13g2_(buf|inv|mux2|dlygate)} [get_property $cell ref_name]]} {
                foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                    foreach next [get_nets -quiet -of_objects $out] {
                        lappend queue $next
                    }
                }
            }
        }
    }
}
foreach cell [get_cells -filter "is_sequential == true"] {
    if {[dict exists $pin_registers [get_full_name $cell]]} continue
    foreach name {RESET_B SET_B} {
        if {[llength [get_pins -quiet [get_full_name $cell]/$name]] == 1} {
            set_disable_timing -from $name -to Q $cell
        }
    }
}
set sta_preset_clear_arcs_enabled 1

# Those clears act only while the core is in reset, when the core reset holds every other register, so their
# paths count only into the SRAMs: paths from hold2 to a register's data, scan or enable pin are false here.
set register_inputs [get_pins -of_objects [get_cells -filter "is_sequential == true"] \
    -filter "lib_pin_name == D || lib_pin_name == SCD || lib_pin_name == SCE"]
if {[llength $hold2] == 1} {
    set_false_path -from [get_pins [get_full_name $hold2]/CLK] -to $register_inputs
}
puts "timing_eco: clear arcs on at [dict size $pin_registers] registers on the SRAM pin reset"
puts [format "timing_eco: before, worst setup slack %.3f ns (slow), worst hold slack %.3f ns (fast)" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}
set before [cell_states]

# REPAIR
# Setup where it misses, then hold at the margin of the other stages, and the moved cells made legal.
repair_timing -setup -setup_margin $env(TIMING_ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
set after [cell_states]

# Every net of a cell that is new, resized or moved is routed again.
set touched [dict create]
set changed 0
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
puts "timing_eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"

# ROUTE OF THE TOUCHED NETS
source flow/scripts/eco_layers.tcl
global_route -start_incremental
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $env(OUT)/congestion.rpt
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
proc route_all {} {
    detailed_route -output_drc $::env(OUT)/drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter 64 -verbose 1
}
route_all
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas -report_file $env(OUT)/antenna.rpt] == 0} break
    repair_antennas sg13g2_antennanp -ratio_margin 30
    global_connect
    route_all
}

# RESULTS
# A route that leaves markers stops the flow here.
set markers 0
if {[file exists $env(OUT)/drc.rpt]} {
    set report [open $env(OUT)/drc.rpt]
    set markers [llength [lsearch -all -regexp [split [read $report] "\n"] {^\s*violation type}]]
    close $report
}
if {$markers > 0} {
    write_db $env(OUT)/$env(DESIGN).markers.odb
    error "timing_eco: $markers router markers are left, see $env(OUT)/drc.rpt"
}

# The database is written before extraction, which drops the router's patches.
write_db $env(OUT)/$env(DESIGN).odb
extract_parasitics -ext_model_file [file dirname $env(LAYER_RC)]/rcx_patterns.rules -for_timing
puts [format "timing_eco: after, worst setup slack %.3f ns (slow), worst hold slack %.3f ns (fast)" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
source flow/scripts/report.tcl
