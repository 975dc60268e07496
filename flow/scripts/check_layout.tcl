read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_def $env(DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0
set stage $env(CHECK_STAGE)

proc judge {ok item detail} {
    puts [format "check: %-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}
proc um {value} {
    expr {double($value) / $::dbu}
}
proc rect {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc contains {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx0 && $ay0 <= $by0 && $ax1 >= $bx1 && $ay1 >= $by1}
}

set die [$block getDieArea]
set die_rect $die
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# TOP
judge [expr {[$block getName] eq $env(DESIGN)}] top "design [$block getName]"

# OUTLINE
set ratio [expr {$die_width / $die_height}]
if {$env(FIXED_OUTLINE) ne ""} {
    lassign $env(FIXED_OUTLINE) fixed_width fixed_height
    judge [expr {abs($die_width - $fixed_width) < 0.0005 && abs($die_height - $fixed_height) < 0.0005}] outline \
        [format "die %.3f x %.3f um, given %.3f x %.3f um" $die_width $die_height $fixed_width $fixed_height]
} else {
    judge [expr {abs($ratio - $env(ASPECT_RATIO)) < 0.001}] outline [format "die %.2f x %.2f um, %.4f:1" $die_width $die_height $ratio]
}

# UTILIZATION AT THE START OF PLACEMENT
# Read on the floorplan, where every flop is already its scan twin and nothing has been added.
if {$stage eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $area / $core_area}]
    if {$env(START_UTILIZATION_MAX) ne ""} {
        judge [expr {$utilization <= $env(START_UTILIZATION_MAX)}] utilization [format \
            "%.2f%% of the core, at most %s%% (release 1.0: %s%%)" $utilization $env(START_UTILIZATION_MAX) \
            $env(CORE_UTILIZATION)]
    } else {
        judge [expr {abs($utilization - $env(CORE_UTILIZATION)) < 0.5}] utilization [format "%.2f%% of the core" $utilization]
    }
}

# MACROS
# One column against the east edge, from north to south: segment RAM (pins south) at the north edge, channel A,
# playout RAM (pins north) back to back with table RAM 0 (pins south), then the table RAMs in facing pairs with a
# channel above each pair, and the last table RAM (pins north) at the south edge.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
proc macro {pattern} {
    set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lmap inst $::macros { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]]
    return $found
}
set segment_ram [macro *u_segment_ram*]
set playout_ram [macro *u_playout_ram*]
set table_rams [macro *u_table_ram*]
judge [expr {[llength $macros] == $env(TABLE_RAMS) + 2 && [llength $table_rams] == $env(TABLE_RAMS) \
    && [llength $segment_ram] == 1 && [llength $playout_ram] == 1}] macro_count \
    "[llength $macros] macros, [llength $table_rams] of them tables"

set column [list $segment_ram $playout_ram {*}$table_rams]
set labels [list "segment RAM" "playout RAM"]
for {set i 0} {$i < [llength $table_rams]} {incr i} {
    lappend labels "table RAM $i"
}
set last [expr {[llength $column] - 1}]

for {set i 0} {$i <= $last} {incr i} {
    set inst [lindex $column $i]
    set orient [expr {$i % 2 ? "MX" : "R0"}]
    set box [$inst getBBox]
    judge [expr {[$inst getOrient] eq $orient}] macro_orientation "[$inst getName] [$inst getOrient], wants $orient"
    judge [expr {[$box xMax] == [$core xMax]}] macro_east_edge "[$inst getName] ends at [um [$box xMax]] um"
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    judge [expr {$inside && $on_grid && [$inst isFixed]}] macro_legal "[$inst getName] inside the core, fixed, on the 5 nm grid"
}
judge [expr {[[$segment_ram getBBox] yMax] == [$core yMax]}] macro_north "segment RAM flush with the north edge"
judge [expr {[[[lindex $column $last] getBBox] yMin] == [$core yMin]}] macro_south \
    "[lindex $labels $last] flush with the south edge"
for {set i 1} {$i < $last} {incr i 2} {
    set back_gap [expr {[um [[[lindex $column $i] getBBox] yMin]] - [um [[[lindex $column $i+1] getBBox] yMax]]}]
    judge [expr {abs($back_gap - $env(MACRO_BACK_GAP)) < 0.001}] macro_back_to_back \
        [format "%s above %s by %.2f um" [lindex $labels $i] [lindex $labels $i+1] $back_gap]
}

set in_order 1
for {set i 1} {$i <= $last} {incr i} {
    if {[[[lindex $column $i] getBBox] yMax] > [[[lindex $column $i-1] getBBox] yMin]} {
        set in_order 0
    }
}
judge $in_order macro_order "[join $labels {, }] from north to south"
for {set i 0} {$i < $last} {incr i 2} {
    set name [format %c [expr {65 + $i / 2}]]
    set height [expr {[um [[[lindex $column $i] getBBox] yMin]] - [um [[[lindex $column $i+1] getBBox] yMax]]}]
    judge [expr {$height > 2 * $env(MACRO_HALO)}] channel_$name [format "channel %s %.2f um" $name $height]
}
foreach a $macros {
    foreach b $macros {
        if {$a ne $b && [overlaps [rect $a] [rect $b]]} {
            judge 0 macro_overlap "[$a getName] and [$b getName]"
        }
    }
}

# HALOS
foreach inst $macros {
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [rect $blockage]
        if {[lindex $box 0] <= [[$inst getBBox] xMin] - $env(MACRO_WEST_HALO) * $dbu && [contains $box [rect $inst]]} {
            set covered 1
        }
    }
    judge $covered halo "[$inst getName] keeps [format %.0f $env(MACRO_WEST_HALO)] um free on its west side"
}
if {$stage in {place final}} {
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        foreach blockage [$block getBlockages] {
            if {[overlaps [rect $blockage] [rect $inst]] && ![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
                incr intruders
            }
        }
    }
    judge [expr {$intruders == 0}] halo_cells "$intruders cells inside keep-outs"
}

# PINS
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return ""
    }
    return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}
proc centre_x {box} {
    expr {([$box xMin] + [$box xMax]) / 2}
}
proc centre_y {box} {
    expr {([$box yMin] + [$box yMax]) / 2}
}
proc pin_layer {name} {
    [[lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0] getTechLayer] getName
}
proc pin_edge {box} {
    set die $::die_rect
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
proc expand_ports {words} {
    set names {}
    foreach word $words {
        if {[regexp {^(.+)\[(\d+):(\d+)\]$} $word -> base first last]} {
            set step [expr {$first <= $last ? 1 : -1}]
            for {set i $first} {$i != $last + $step} {incr i $step} {
                lappend names "$base\[$i\]"
            }
        } else {
            lappend names $word
        }
    }
    return $names
}

set wrong_side {}
set wrong_layer {}
set listed 0
set order [open $env(PIN_ORDER)]
while {[gets $order line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set ports [expand_ports [lassign $line edge anchor pitch]]
    foreach port $ports {
        incr listed
        set box [pin_box $port]
        if {$box eq "" || [pin_edge $box] ne $edge} {
            lappend wrong_side $port
        } elseif {[pin_layer $port] ne [expr {$edge in {north south} ? "Metal2" : "Metal3"}]} {
            lappend wrong_layer $port
        }
    }
}
close $order
judge [expr {[llength $wrong_side] == 0 && $listed == [llength [$block getBTerms]] - 2}] pin_sides \
    "$listed pins listed, wrong side: [lrange $wrong_side 0 4]"
judge [expr {[llength $wrong_layer] == 0}] pin_layers "wrong layer: [lrange $wrong_layer 0 4]"

set apart 0
set outside 0
set bit 0
while {[set in_box [pin_box "adc_in\[$bit\]"]] ne ""} {
    set out_box [pin_box "adc_out\[$bit\]"]
    if {$out_box eq "" || [centre_x $in_box] != [centre_x $out_box]} {
        incr apart
    }
    if {[$in_box xMax] > [$die xMax] / 3} {
        incr outside
    }
    incr bit
}
judge [expr {$bit == 128 && $apart == 0 && $outside == 0}] pass_through_pins \
    "$bit bits, $apart not aligned, $outside outside the western third"

set clock_box [pin_box clk]
judge [expr {abs([centre_y $clock_box] - [centre_y $die]) < 3 * $dbu}] clock_pin "clk at [um [centre_y $clock_box]] um"
set table_left Inf
foreach table $table_rams {
    set table_left [expr {min($table_left, [[$table getBBox] xMin])}]
}
set dac_right [[pin_box "dac_data\[31\]"] xMax]
judge [expr {$dac_right < $table_left && $dac_right > $table_left - 150 * $dbu}] dac_pins "converter pins end [um [expr {$table_left - $dac_right}]] um west of the tables"
set segment_left [[$segment_ram getBBox] xMin]
set fb_right [[pin_box "fb_data\[31\]"] xMax]
judge [expr {$fb_right < $segment_left && $fb_right > $segment_left - 150 * $dbu}] fb_pins "feedback pins end [um [expr {$segment_left - $fb_right}]] um west of the segment RAM"

# REGIONS
# The pass-through stages a third and two thirds of the way up the core, and the registers that REGISTER_REGIONS
# names: the tap-sum register west of the table pair between channels B and C, and the output register on the
# south edge over the converter pins. Once placed, every member lies in its box.
set regions [dict create]
foreach region [$block getRegions] {
    dict set regions [$region getName] [lindex [$region getBoundaries] 0]
}
foreach {name fraction} [list pass_stage1 [expr {1.0 / 3}] pass_stage2 [expr {2.0 / 3}]] {
    set ok 0
    set detail "missing"
    if {[dict exists $regions $name]} {
        set box [dict get $regions $name]
        set centre [um [centre_y $box]]
        set aim [expr {[um [$core yMin]] + $fraction * [um [$core dy]]}]
        set ok [expr {abs($centre - $aim) < 1.0}]
        set detail [format "centre at %.1f um, aim %.1f um" $centre $aim]
    }
    judge $ok region_$name $detail
}
foreach name $env(REGISTER_REGIONS) {
    set ok 0
    set detail "missing"
    if {[dict exists $regions $name]} {
        set box [dict get $regions $name]
        switch $name {
            tap_sum {
                set upper [[lindex $table_rams 1] getBBox]
                set lower [[lindex $table_rams 2] getBBox]
                set ok [expr {[centre_y $box] < [$upper yMin] && [centre_y $box] > [$lower yMax]
                    && [$box xMax] <= [$upper xMin] - $env(MACRO_WEST_HALO) * $dbu}]
            }
            output_register {
                set pins [pin_box "dac_data\[0\]"]
                set ok [expr {[$box yMin] == [$core yMin] && $pins ne "" && [$box xMin] <= [$pins xMax]
                    && [$box xMax] >= [$pins xMin]}]
            }
            default {
                error "check: no rule for the region $name"
            }
        }
        set detail [format "box %.1f %.1f %.1f %.1f um" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    judge $ok region_$name $detail
}
if {$stage in {place final}} {
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        set box [lindex [$region getBoundaries] 0]
        set members 0
        set outside 0
        foreach inst [$group getInsts] {
            incr members
            if {![contains [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [rect $inst]]} {
                incr outside
            }
        }
        judge [expr {$members > 0 && $outside == 0}] members_[$group getName] "$members cells, $outside outside the box"
    }
}

# LAYERS
set signal_top [[[ord::get_db_tech] findLayer $env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high_signals 0
set supply_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_pins [[$box getTechLayer] getName]
            } elseif {$level > $signal_top} {
                incr high_signals
            }
        }
    }
}
judge [expr {$high_signals == 0}] signal_layers "$high_signals signal pins above $env(MAX_ROUTING_LAYER)"
judge [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq "TopMetal1"}] supply_pins \
    "supply pins on [lsort -unique $supply_pins]"
set top_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
}
judge [expr {$top_shapes == 0}] top_metal2 "$top_shapes supply shapes on TopMetal2"

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
judge [expr {$open_supplies == 0}] supply_pins_joined "$open_supplies supply pins on no net"
set array_supply 0
foreach inst $macros {
    set net [[$inst findITerm VDDARRAY!] getNet]
    if {$net ne "NULL" && [$net getName] eq "VDD"} {
        incr array_supply
    }
}
judge [expr {$array_supply == [llength $macros]}] array_supply "$array_supply of [llength $macros] SRAMs have VDDARRAY! on VDD"

# SCAN CHAINS
# Hold repair puts delay cells into the shift paths of a routed layout, so a final one has its chains traced from
# its netlist by the scan shift check instead.
if {$stage eq "place"} {
    set synchronizers {}
    set listing [open $env(SYNCHRONIZERS)]
    while {[gets $listing line] >= 0} {
        if {[string trim $line] ne ""} {
            lappend synchronizers [string trim $line]
        }
    }
    close $listing

    proc clock_source {iterm} {
        for {set depth 0} {$depth < 32} {incr depth} {
            set net [$iterm getNet]
            if {$net eq "NULL"} { return "" }
            foreach bterm [$net getBTerms] { return [$bterm getName] }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq ""} { return "" }
            set iterm [$driver findITerm CLK]
            if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
            if {$iterm eq "NULL"} { return "" }
        }
        return ""
    }
    proc first_stage {inst} {
        set name [string map {\\ ""} [$inst getName]]
        foreach prefix $::synchronizers {
            if {[string first "$prefix.stage1" $name] == 0 || [string first "$prefix.hold1" $name] == 0} { return 1 }
        }
        return 0
    }
    proc next_in_chain {net} {
        # Follows buffers and inverters that repair may have put between two scan flops.
        set found {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {$pin eq "A" && [regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
                foreach further [next_in_chain [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]] {
                    lappend found $further
                }
            }
        }
        return $found
    }

    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
    }
    set stitched 0
    for {set chain 0} {$chain < $env(SCAN_CHAINS)} {incr chain} {
        set expected_clock [expr {$chain == $env(RING_CHAIN) ? "ring_clk" : "clk"}]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set clocks {}
        set last ""
        while {$net ne "NULL"} {
            set next [next_in_chain $net]
            if {[llength $next] != 1} break
            set last [lindex $next 0]
            incr length
            lappend clocks [clock_source [$last findITerm CLK]]
            set net [[$last findITerm Q] getNet]
            if {$length > $scan_flops} break
        }

        # Walk back from the port through the port buffer and any buffer that repair put on the chain's end.
        set reaches_port 0
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        while {$last ne "" && $net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq $last} {
                set reaches_port 1
            }
            if {$driver eq "" || $driver eq $last || ![regexp {_(buf|inv)_} [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        set one_clock [expr {[lsort -unique $clocks] eq $expected_clock}]
        set ends_well [expr {$last ne "" && ![first_stage $last]}]
        judge [expr {$reaches_port && $one_clock && $ends_well}] "chain_$chain" \
            "$length flops on [lsort -unique $clocks], reaches scan_out: $reaches_port, last stage safe: $ends_well"
        incr stitched $length
    }
    judge [expr {$stitched == $scan_flops}] chain_coverage "$stitched of $scan_flops scan flops in chains"
}

puts "check: $failures failed"
if {$failures > 0} {
    exit 1
}
