source flow/scripts/open_layout.tcl

proc rise_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {[regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# SRAM CLOCK PINS
# The SRAM clock pins come off the net before the tree is built, or the builder balances them as a macro tree of
# their own. They go back onto the register tree below, on a branch that arrives early by design.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend sram_clock_pins [list $inst $iterm]
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# CLOCK TREES
# The kit's Liberty limits every output to a fanout of 8, the tree's leaves and root included.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
estimate_parasitics -placement

# SRAM CLOCK BRANCHES
# Read data leaves an SRAM 5.15 to 5.40 ns after its clock at the slow corner, and its inputs hold for up to
# 1.05 ns (0.41 ns fast). Clocking every SRAM ahead of the registers gives the read path the lead and takes the
# same amount off the hold that its input registers must cover.
# A level may give its own lead, derived in the same way, in SRAM_LEAD (ns).
set sram_lead 0.45
if {[info exists env(SRAM_LEAD)] && $env(SRAM_LEAD) ne ""} {
    set sram_lead $env(SRAM_LEAD)
}
set register_arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -rise_clock clk] -filter "is_register_clock"] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    set arrival [rise_arrival $pin slow]
    if {$arrival ne ""} {
        lappend register_arrivals $arrival
    }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set sram_target [expr {$mean_arrival - $sram_lead}]
puts [format "clk registers: %d, mean arrival %.3f ns at slow; SRAM clock aim %.3f ns" \
    [llength $register_arrivals] $mean_arrival $sram_target]

set tree_nets {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        lappend tree_nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [get_cells [$inst getName]]
            if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend next [$out getNet]
                }
            }
        }
    }
    set frontier $next
}

set branch_master [[ord::get_db] findMaster sg13g2_buf_4]
set branch_delay 0.12
set microns [expr {double([$block getDbUnitsPerMicron])}]
set branch_index 0
foreach inst [lsort -unique [lmap entry $sram_clock_pins {lindex $entry 0}]] {
    set pins [lmap entry $sram_clock_pins {expr {[lindex $entry 0] eq $inst ? [lindex $entry 1] : [continue]}}]
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found px py
        incr x $px
        incr y $py
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set box [$inst getBBox]
    if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - round(8 * $microns)}]
    } else {
        set y [expr {[$box yMax] + round(4 * $microns)}]
    }

    incr branch_index
    set branch [odb::dbInst_create $block $branch_master sram_clock_branch_$branch_index]
    set branch_net [odb::dbNet_create $block sram_clock_$branch_index]
    $branch_net setSigType CLOCK
    $branch setLocation $x $y
    $branch setPlacementStatus PLACED
    foreach iterm [$branch getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $branch_net
        } elseif {[$iterm isInputSignal]} {
            set branch_input $iterm
        }
    }
    foreach iterm $pins {
        $iterm connect $branch_net
    }

    # Rank the tree's buffered nets by a rough estimate, then time the closest few for real. The port's own net
    # is left out, since a load there moves every register of the tree.
    set ranked {}
    foreach net $tree_nets {
        set loads [llength [lmap i [$net getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]]
        if {$loads >= 8} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set start [rise_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] slow]
        if {$start eq ""} continue
        lassign [$driver getAvgXY] found dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / $microns}]
        set estimate [expr {$start + $branch_delay + 0.0004 * $distance}]
        lappend ranked [list [expr {abs($estimate - $sram_target) + 0.0002 * $distance}] $net]
    }
    set probe [$inst getName]/[[[lindex $pins 0] getMTerm] getName]
    set best ""
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 5] {
        set net [lindex $entry 1]
        $branch_input connect $net
        estimate_parasitics -placement
        set miss [expr {abs([rise_arrival $probe slow] - $sram_target)}]
        if {$best eq "" || $miss < $best_miss} {
            set best $net
            set best_miss $miss
        }
        $branch_input disconnect
    }
    $branch_input connect $best
    puts [format "%s: clock branch from %s, %.3f ns off the aim" [$inst getName] [$best getName] $best_miss]
}
detailed_placement
estimate_parasitics -placement

foreach entry $sram_clock_pins {
    lassign $entry inst iterm
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    puts [format "%-40s slow %.3f ns  fast %.3f ns" $pin [rise_arrival $pin slow] [rise_arrival $pin fast]]
}
set_dont_touch [get_cells sram_clock_branch_*]
set_dont_touch [get_nets sram_clock_*]

# TIMING AFTER THE TREE
set ::clock_tree_built 1
read_sdc $env(SDC)
estimate_parasitics -placement

source flow/scripts/free_scan_enable.tcl

repair_design -case_ports
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew > $env(OUT)/skew.rpt
report_clock_latency > $env(OUT)/latency.rpt
source flow/scripts/report.tcl

write_db $env(OUT)/$env(DESIGN).odb
