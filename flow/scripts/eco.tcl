set ::clock_tree_built 1
source flow/scripts/open_layout.tcl
source flow/scripts/free_scan_enable.tcl

# PARASITICS
# Sign-off's own extraction, where a run left one, keeps the repair within reach of its figures.
if {[info exists env(ECO_PARASITICS)] && [file exists $env(ECO_PARASITICS)/slow.spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $env(ECO_PARASITICS)/$corner.spef
    }
} else {
    extract_parasitics -ext_model_file [file dirname $env(LAYER_RC)]/rcx_patterns.rules -for_timing
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
# Standing cells are locked so that only new and resized cells move.
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement

# TOUCHED NETS
# Every net at a new, resized or moved cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# ROUTE
detailed_route -output_drc $env(OUT)/drc.rpt \
    -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $env(OUT)/antenna.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# RESULTS
write_db $env(OUT)/$env(DESIGN).odb
write_def $env(OUT)/$env(DESIGN).def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $env(OUT)/$env(DESIGN).v
extract_parasitics -ext_model_file [file dirname $env(LAYER_RC)]/rcx_patterns.rules -for_timing
source flow/scripts/report.tcl
