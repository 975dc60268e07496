set ::clock_tree_built 1
source flow/scripts/open_layout.tcl
source flow/scripts/free_scan_enable.tcl

proc read_names {path} {
    set names {}
    set listing [open $path]
    while {[gets $listing line] >= 0} {
        if {$line ne ""} {
            lappend names $line
        }
    }
    close $listing
    return $names
}

# STANDING CELLS
# Only the patch's cells and what repair adds may change. Standing cells are locked and kept from repair,
# and so are the nets that the patch left alone.
set new_cells [dict create]
foreach name [read_names $env(APPLY)/new_cells.txt] {
    dict set new_cells $name 1
}
set touched [dict create]
foreach name [read_names $env(APPLY)/touched.txt] {
    dict set touched $name 1
}
set before [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $new_cells $name]} {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}

source flow/scripts/eco_layers.tcl

proc destroy_wires {names} {
    foreach name $names {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# GLOBAL ROUTE OF THE PATCH
global_route -start_incremental
destroy_wires [dict keys $touched]
global_route -end_incremental -congestion_report_file $env(OUT)/congestion.rpt
estimate_parasitics -global_routing
puts [format "eco_route: before repair, worst setup slack %.3f ns (slow), worst hold slack %.3f ns (fast)" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# REPAIR OF THE NEW LOGIC
# Slew, capacitance and hold first, then setup only where it misses. The hold margin is release 1.0's, which
# the SRAM inputs need at the fast corner.
global_route -start_incremental
repair_design

# The repair does not see the SRAM inputs' own slew limit of 0.595 ns: sign-off read 0.617 ns at the playout
# SRAM's A_MEN, driven by a new gate across the channel. New nets into a macro are repaired once more to three
# quarters of it, with every other net held. The design's limit then goes above every Liberty limit, which
# leaves those in force.
set held {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} continue
    set into_macro 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock]} {
            set into_macro 1
        }
    }
    if {!$into_macro} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set_max_transition 0.45 [current_design]
repair_design
set_max_transition 10.0 [current_design]
foreach net $held {
    $net setDoNotTouch 0
}

repair_timing -hold -hold_margin 0.1
if {[sta::worst_slack -max -corner slow] < 0.0} {
    repair_timing -setup -setup_margin 0.0
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {![dict exists $before $name]} {
        dict set new_cells $name 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
destroy_wires [dict keys $touched]
global_route -end_incremental -congestion_report_file $env(OUT)/congestion_repaired.rpt
check_placement

# DETAILED ROUTE AND ANTENNAS
# The router's estimate on global routes flags standing nets whose detailed wires pass, so antennas are
# judged on the detailed routes and repaired there, at most three times.
proc route_touched {} {
    detailed_route -output_drc $::env(OUT)/drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -droute_end_iter 64 -verbose 1
}
route_touched
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas -report_file $env(OUT)/antenna.rpt] == 0} break
    repair_antennas sg13g2_antennanp -ratio_margin 30
    global_connect
    route_touched
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# RESULTS
# A route that leaves markers stops the flow here, its database kept under another name for a look.
set markers 0
if {[file exists $env(OUT)/drc.rpt]} {
    set report [open $env(OUT)/drc.rpt]
    set markers [llength [lsearch -all -regexp [split [read $report] "\n"] {^\s*violation type}]]
    close $report
}
if {$markers > 0} {
    write_db $env(OUT)/$env(DESIGN).markers.odb
    error "eco_route: $markers router markers are left, see $env(OUT)/drc.rpt"
}

# The database is written before extraction, which drops the router's patches.
write_db $env(OUT)/$env(DESIGN).odb
set listing [open $env(OUT)/touched.txt w]
foreach name [dict keys $touched] {
    if {[$block findNet $name] ne "NULL"} {
        puts $listing $name
    }
}
close $listing
set listing [open $env(OUT)/new_cells.txt w]
foreach name [dict keys $new_cells] {
    if {[$block findInst $name] ne "NULL"} {
        puts $listing $name
    }
}
close $listing

# REPORTS
puts "eco_route: [dict size $touched] nets routed again, $markers router markers, [check_antennas] antenna nets"
extract_parasitics -ext_model_file [file dirname $env(LAYER_RC)]/rcx_patterns.rules -for_timing
source flow/scripts/report.tcl
