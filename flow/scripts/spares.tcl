read_db $env(DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set started [clock milliseconds]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc um {value} {
    expr {double($value) / $::dbu}
}

# SETTINGS
set pitch_x [expr {round([setting SPARE_PITCH_X 140] * $dbu)}] ;# tile size, um
set pitch_y [expr {round([setting SPARE_PITCH_Y 140] * $dbu)}]
set cluster [setting SPARE_CLUSTER {sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1
    sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_dfrbp_1}]
set min_cells [setting SPARE_MIN_CELLS 100] ;# logic cells for which the check asks for spares
set keepout_margin [expr {round([setting SPARE_KEEPOUT_MARGIN 150] * $dbu)}] ;# um
set tie_fanout [setting SPARE_TIE_FANOUT 8] ;# the kit's fanout limit
set clip [setting SPARE_CLIP_WINDOWS 0] ;# whether a window that touches a zone may take a cluster beside it
set make_room [setting SPARE_MAKE_ROOM 0] ;# whether standing cells may move aside for a cluster
set row_width [expr {round(15 * $dbu)}]

foreach name $cluster {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name in the libraries"
    }
    if {[$master findMTerm SCD] ne "NULL"} {
        error "spares: $name is a scan flop, which the scan chain check would find on no chain"
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "spares: the layout already holds [$inst getName]"
    }
}

# FILL
remove_fillers

# CORE
# The tile grid starts at the lower left corner of the rows, which the check finds in the DEF as well.
set core_x0 Inf
set core_y0 Inf
set core_x1 -Inf
set core_y1 -Inf
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_x0 [expr {min($core_x0, [$box xMin])}]
    set core_y0 [expr {min($core_y0, [$box yMin])}]
    set core_x1 [expr {max($core_x1, [$box xMax])}]
    set core_y1 [expr {max($core_y1, [$box yMax])}]
}
set columns [expr {int(ceil(double($core_x1 - $core_x0) / $pitch_x))}]
set rows [expr {int(ceil(double($core_y1 - $core_y0) / $pitch_y))}]

# KEEP-OUTS
# A level may give its zones in SPARE_ZONES, each NAME=X0,Y0,X1,Y1 in um, which the count per tile reads as well.
# Without them the zones are drawn from the layout as below.
set zones {}
foreach entry [setting SPARE_ZONES {}] {
    if {![regexp {^([^=]+)=([-0-9.]+),([-0-9.]+),([-0-9.]+),([-0-9.]+)$} $entry -> name x0 y0 x1 y1]} {
        error "spares: cannot read zone $entry"
    }
    lappend zones [list [string map {- " "} $name] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
if {[llength $zones] == 0} {
    # The part of the playout SRAM's keep-out west of the macro takes no cell anyway. A margin round it keeps spare
    # tie nets off the logic beside it, whose vertical tracks are the most used of the layout. A fresh global route
    # of release 1.1 overflows two gcells, up to 121 um west and 122 um north of that keep-out, so the margin is
    # 150 um.
    set zones {}
    foreach blockage [$block getBlockages] {
        set owner [$blockage getInstance]
        if {$owner eq "NULL" || ![string match *u_playout_ram* [$owner getName]]} continue
        set box [$blockage getBBox]
        lappend zones [list "keep-out west of the playout SRAM" \
            [expr {max($core_x0, [$box xMin] - $keepout_margin)}] [expr {max($core_y0, [$box yMin] - $keepout_margin)}] \
            [[$owner getBBox] xMin] [expr {min($core_y1, [$box yMax] + $keepout_margin)}]]
    }
    if {[llength $zones] != 1} {
        error "spares: expected one keep-out of the playout SRAM, found [llength $zones]"
    }

    # The corridor spans the monitor bus pins, half a pitch beyond the outer ones.
    set bus_x {}
    foreach bterm [$block getBTerms] {
        if {![string match {adc_in\[*} [$bterm getName]] && ![string match {adc_out\[*} [$bterm getName]]} continue
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend bus_x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set bus_x [lsort -integer -unique $bus_x]
    if {[llength $bus_x] < 2} {
        error "spares: the monitor bus pins are missing"
    }
    set half_pitch [expr {([lindex $bus_x end] - [lindex $bus_x 0]) / ([llength $bus_x] - 1) / 2}]
    lappend zones [list "pass-through corridor" [expr {[lindex $bus_x 0] - $half_pitch}] $core_y0 \
        [expr {[lindex $bus_x end] + $half_pitch}] $core_y1]
}

proc zone_of {x0 y0 x1 y1} {
    foreach zone $::zones {
        lassign $zone name zx0 zy0 zx1 zy1
        if {$x0 < $zx1 && $zx0 < $x1 && $y0 < $zy1 && $zy0 < $y1} {
            return $name
        }
    }
    return ""
}

proc tile_of {x y} {
    list [expr {($x - $::core_x0) / $::pitch_x}] [expr {($y - $::core_y0) / $::pitch_y}]
}

# LOGIC PER TILE
# A cell counts in the tile of its origin. Only cells outside the keep-outs give a tile its spares.
proc logic_cell {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    expr {![$master isBlock] && ![string match sg13g2_fill* $name] && ![string match sg13g2_decap* $name] &&
          ![string match sg13g2_antenna* $name]}
}

set inside [dict create]
set outside [dict create]
set standing [dict create]
set design_cells 0
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![logic_cell $inst]} continue
    incr design_cells
    lassign [$inst getLocation] x y
    set tile [tile_of $x $y]
    if {[zone_of $x $y [expr {$x + 1}] [expr {$y + 1}]] ne ""} {
        dict incr inside $tile
    } else {
        dict lappend outside $tile [list $x $y]
    }
}

# FREE ROOM
# Each tile is cut into windows of about 30 um, with the free row area of each and the widest gap that starts or
# runs in it. Windows that touch a hard keep-out or one of the zones take no cluster.
set split [expr {max(1, round(double($pitch_x) / (30 * $dbu)))}]
set window_x [expr {$pitch_x / $split}]
set window_y [expr {$pitch_y / $split}]
proc window_of {x y} {
    lassign [tile_of $x $y] column row
    list $column $row [expr {min($::split - 1, ($x - $::core_x0 - $column * $::pitch_x) / $::window_x)}] \
        [expr {min($::split - 1, ($y - $::core_y0 - $row * $::pitch_y) / $::window_y)}]
}
proc window_box {window} {
    lassign $window column row i j
    set x0 [expr {$::core_x0 + $column * $::pitch_x + $i * $::window_x}]
    set y0 [expr {$::core_y0 + $row * $::pitch_y + $j * $::window_y}]
    set x1 [expr {$i == $::split - 1 ? $::core_x0 + ($column + 1) * $::pitch_x : $x0 + $::window_x}]
    set y1 [expr {$j == $::split - 1 ? $::core_y0 + ($row + 1) * $::pitch_y : $y0 + $::window_y}]
    list $x0 $y0 $x1 $y1
}

set occupied [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set free [dict create]
set widest [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set height [expr {[$box yMax] - $y}]
    set cells [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
    set cursor [$box xMin]
    foreach cell [concat $cells [list [list [$box xMax] [$box xMax]]]] {
        lassign $cell cell_x0 cell_x1
        set gap_x1 [expr {min($cell_x0, [$box xMax])}]
        for {set x $cursor} {$x < $gap_x1} {set x $next} {
            set window [window_of $x $y]
            set next [expr {min($gap_x1, [lindex [window_box $window] 2])}]
            dict set free $window [expr {([dict exists $free $window] ? [dict get $free $window] : 0) +
                double($next - $x) * $height}]
            dict set widest $window [expr {max([dict exists $widest $window] ? [dict get $widest $window] : 0,
                $gap_x1 - $cursor)}]
        }
        set cursor [expr {max($cursor, $cell_x1)}]
    }
}
set hard {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach zone $zones {
    lappend hard [lrange $zone 1 4]
}
proc open_window {window} {
    lassign [window_box $window] x0 y0 x1 y1
    foreach box $::hard {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 0
        }
    }
    return 1
}

# ROOM FOR REPAIR
# The patch's new cells need the free sites beside them for repair in the route stage. Windows that hold one,
# or border one, take a cluster only where the tile has no other.
set patch [dict create]
if {[info exists env(APPLY)] && $env(APPLY) ne ""} {
    set listing [open $env(APPLY)/new_cells.txt]
    foreach name [split [string trim [read $listing]] "\n"] {
        set inst [$block findInst $name]
        if {$name eq "" || $inst eq "NULL"} continue
        lassign [$inst getLocation] x y
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set near_x [expr {$x + $dx * $window_x}]
                set near_y [expr {$y + $dy * $window_y}]
                if {$near_x >= $core_x0 && $near_x < $core_x1 && $near_y >= $core_y0 && $near_y < $core_y1} {
                    dict set patch [window_of $near_x $near_y] 1
                }
            }
        }
    }
    close $listing
}

# CLUSTER TIES
# Every input is tied inside its cluster: the flop's reset high, all else low, at most SPARE_TIE_FANOUT pins on
# a tie cell.
set cluster_width 0
set widest_cell 0
set low_count 0
set high_count 0
foreach name $cluster {
    set master [$db findMaster $name]
    incr cluster_width [$master getWidth]
    set widest_cell [expr {max($widest_cell, [$master getWidth])}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getName] eq "RESET_B"} {
            incr high_count
        } else {
            incr low_count
        }
    }
}
incr cluster_width [expr {int(ceil(double($low_count) / $tie_fanout)) * [[$db findMaster sg13g2_tielo] getWidth]}]
incr cluster_width [expr {int(ceil(double($high_count) / $tie_fanout)) * [[$db findMaster sg13g2_tiehi] getWidth]}]
set row_height [[$db findMaster sg13g2_tielo] getHeight]
set cluster_area [expr {double($cluster_width) * $row_height}]
set stack [expr {int(ceil(double($cluster_width) / $row_width))}]

# A cluster starts at the centre of its window. With SPARE_CLIP_WINDOWS set, a window that touches a zone or a
# hard keep-out may still take it at one of its corners, where the cluster's rows, with 2 um round them, touch
# neither, and of those at the one farthest from the zones, so that its tie nets stay off a mouth's gcells.
proc clear_box {x0 y0 x1 y1} {
    set margin [expr {2 * $::dbu}]
    foreach box $::hard {
        lassign $box bx0 by0 bx1 by1
        if {$x0 - $margin < $bx1 && $bx0 < $x1 + $margin && $y0 - $margin < $by1 && $by0 < $y1 + $margin} {
            return 0
        }
    }
    return 1
}
proc window_target {window} {
    lassign [window_box $window] x0 y0 x1 y1
    set width $::row_width
    set height [expr {$::stack * $::row_height}]
    set centre [list [expr {($x0 + $x1 - $width) / 2}] [expr {($y0 + $y1 - $height) / 2}]]
    if {[open_window $window]} {
        return $centre
    }
    if {!$::clip} {
        return ""
    }
    set best ""
    set best_gap -1
    foreach {x y} [list {*}$centre $x0 $y0 [expr {$x1 - $width}] $y0 $x0 [expr {$y1 - $height}] \
            [expr {$x1 - $width}] [expr {$y1 - $height}]] {
        if {![clear_box $x $y [expr {$x + $width}] [expr {$y + $height}]]} continue
        set gap Inf
        foreach zone $::zones {
            lassign $zone name zx0 zy0 zx1 zy1
            set dx [expr {max(0, $zx0 - ($x + $width), $x - $zx1)}]
            set dy [expr {max(0, $zy0 - ($y + $height), $y - $zy1)}]
            set gap [expr {min($gap, hypot($dx, $dy))}]
        }
        if {$gap > $best_gap} {
            set best [list $x $y]
            set best_gap $gap
        }
    }
    return $best
}

# ROW SITES
proc snap {x y} {
    set site [[[lindex [$::block getRows] 0] getSite] getWidth]
    list [expr {$::core_x0 + round(double($x - $::core_x0) / $site) * $site}] \
        [expr {$::core_y0 + round(double($y - $::core_y0) / $::row_height) * $::row_height}]
}
proc row_orient {y} {
    foreach row [$::block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    error "spares: no row at y [um $y]"
}

# CLUSTERS
# A tile holds a cluster if it has logic outside the keep-outs. The check of the final layout asks for spares
# from SPARE_MIN_CELLS logic cells up, and clusters go to tiles from half that count, so that cells added by
# repair in the route stage cannot take a tile without spares over the check's count. The cluster goes to the open window nearest the
# mean place of that logic whose free area is half again the cluster's own and whose widest gap takes its
# widest cell, away from the patch where the tile allows.
set skipped [dict create]
set targets [dict create]
set clusters [dict create]
set choices [dict create]
set starts [dict create]
set tie_count 0
set beside_patch 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set tile [list $column $row]
        set points [expr {[dict exists $outside $tile] ? [dict get $outside $tile] : {}}]
        if {[llength $points] < $min_cells / 2} {
            set inside_count [expr {[dict exists $inside $tile] ? [dict get $inside $tile] : 0}]
            dict lappend skipped [expr {$inside_count + [llength $points] >= $min_cells / 2 ? "logic in keep-outs" : \
                "no logic"}] $tile
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach point $points {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        set mean_x [expr {$sum_x / [llength $points]}]
        set mean_y [expr {$sum_y / [llength $points]}]
        set ranked {}
        for {set i 0} {$i < $split} {incr i} {
            for {set j 0} {$j < $split} {incr j} {
                set window [list $column $row $i $j]
                if {![dict exists $free $window] || [dict get $free $window] < 1.5 * $cluster_area ||
                    (!$make_room && [dict get $widest $window] < $widest_cell)} continue
                set target [window_target $window]
                if {$target eq ""} continue
                dict set targets $window $target
                lassign [window_box $window] x0 y0 x1 y1
                lappend ranked [list [dict exists $patch $window] \
                    [expr {abs(($x0 + $x1) / 2 - $mean_x) + abs(($y0 + $y1) / 2 - $mean_y)}] $window]
            }
        }
        if {[llength $ranked] == 0} {
            dict lappend skipped "no free window" $tile
            continue
        }
        set ranked [lsort -integer -index 0 [lsort -real -index 1 $ranked]]
        dict set choices $tile [lmap choice $ranked {lindex $choice 2}]
        set best [lindex $ranked 0 2]
        if {[lindex $ranked 0 0]} {
            incr beside_patch
        }
        lassign [dict get $targets $best] target_x target_y

        set prefix "spare_${column}_$row"
        set members {}
        set low_pins {}
        set high_pins {}
        set index 0
        foreach name $cluster {
            set inst [odb::dbInst_create $block [$db findMaster $name] "${prefix}_[string range $name 7 end]_$index"]
            lappend members $inst
            incr index
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getName] eq "RESET_B"} {
                    lappend high_pins [$inst findITerm RESET_B]
                } else {
                    lappend low_pins [$inst findITerm [$mterm getName]]
                }
            }
        }
        foreach {pins master output kind} [list $low_pins sg13g2_tielo L_LO low $high_pins sg13g2_tiehi L_HI high] {
            for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
                set number [expr {$first / $tie_fanout}]
                set tie [odb::dbInst_create $block [$db findMaster $master] "${prefix}_[string range $master 7 end]_$number"]
                set net [odb::dbNet_create $block "${prefix}_${kind}_$number"]
                [$tie findITerm $output] connect $net
                foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
                    $iterm connect $net
                }
                lappend members $tie
                incr tie_count
            }
        }

        # Cells start side by side in short rows at the window's centre, so that legalizing moves them little. Where
        # standing cells make room, the cluster stands on the rows' sites at once, fixed, and legalizing moves the
        # standing cells aside instead.
        if {$make_room} {
            lassign [snap $target_x $target_y] target_x target_y
        }
        set x $target_x
        set y $target_y
        foreach inst $members {
            if {$make_room} {
                $inst setOrient [row_orient $y]
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$make_room} {
                $inst setPlacementStatus FIRM
            }
            dict set starts [$inst getName] [list $x $y]
            incr x [[$inst getMaster] getWidth]
            if {$x - $target_x >= $row_width} {
                set x $target_x
                incr y [[$inst getMaster] getHeight]
            }
        }
        dict set clusters $tile $members
    }
}

# LEGAL PLACES
# Standing cells are locked, and the keep-outs are blocked for the time of legalizing, so only the spares move
# and only into free sites outside them. A cluster that legalizing pushes out of its tile, or into a keep-out,
# starts again in the tile's next window, with every other cell locked. A tile too full to hold its cluster in
# any window loses it, rather than lend it to a neighbour.
proc stray_clusters {} {
    set strays {}
    dict for {tile members} $::clusters {
        foreach inst $members {
            set box [$inst getBBox]
            if {[tile_of [$box xMin] [$box yMin]] ne $tile ||
                [zone_of [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne ""} {
                lappend strays $tile
                break
            }
        }
    }
    return $strays
}

proc legalize {movable} {
    if {$::make_room} {
        detailed_placement
        return
    }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set fences {}
    foreach zone $::zones {
        lassign $zone name x0 y0 x1 y1
        lappend fences [odb::dbBlockage_create $::block $x0 $y0 $x1 $y1]
    }
    detailed_placement
    foreach fence $fences {
        odb::dbBlockage_destroy $fence
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

set movable [dict create]
dict for {tile members} $clusters {
    foreach inst $members {
        dict set movable [$inst getName] 1
    }
}
legalize $movable
set retried 0
for {set attempt 1} {$attempt < 4} {incr attempt} {
    set strays [stray_clusters]
    set movable [dict create]
    foreach tile $strays {
        set windows [dict get $choices $tile]
        if {[llength $windows] <= $attempt} continue
        lassign [dict get $targets [lindex $windows $attempt]] target_x y
        set x $target_x
        foreach inst [dict get $clusters $tile] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set starts [$inst getName] [list $x $y]
            dict set movable [$inst getName] 1
            incr x [[$inst getMaster] getWidth]
            if {$x - $target_x >= $row_width} {
                set x $target_x
                incr y [[$inst getMaster] getHeight]
            }
        }
        incr retried
    }
    if {[dict size $movable] == 0} break
    legalize $movable
}

# STANDING CELLS
set moved {}
dict for {name place} $standing {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
        lappend moved $name
    }
}
set largest_push 0
foreach name $moved {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign [dict get $standing $name] x y
    lassign [$inst getLocation] new_x new_y
    set largest_push [expr {max($largest_push, abs($new_x - $x) + abs($new_y - $y))}]
}
if {[llength $moved] > 0 && !$make_room} {
    error "spares: [llength $moved] standing cells moved, such as [lrange $moved 0 4]"
}
if {$make_room} {
    puts [format "spares: %d standing cells moved aside, the largest by %.1f um" [llength $moved] [um $largest_push]]
}

# CLUSTERS THAT LEFT THEIR TILE
set largest_move 0
dict for {tile members} $clusters {
    foreach inst $members {
        set box [$inst getBBox]
        lassign [dict get $starts [$inst getName]] start_x start_y
        set largest_move [expr {max($largest_move, abs([$box xMin] - $start_x) + abs([$box yMin] - $start_y))}]
    }
}
foreach tile [stray_clusters] {
    set members [dict get $clusters $tile]
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match spare_* [$net getName]]} {
                odb::dbNet_destroy $net
            }
        }
    }
    foreach inst $members {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
            incr tie_count -1
        }
        odb::dbInst_destroy $inst
    }
    dict unset clusters $tile
    dict lappend skipped "no free sites near its logic" $tile
}
check_placement

# FIXED SPARES
# A level that places its spares ahead of the clock tree gives them FIRM in SPARE_STATUS, so that later
# legalizing leaves them where they are.
set spare_status [setting SPARE_STATUS PLACED]
if {$spare_status ne "PLACED"} {
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus $spare_status
        }
    }
}

# SUPPLIES
add_global_connection -net VDD -inst_pattern {^spare_} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^spare_} -pin_pattern {^VSS$} -ground
global_connect
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach pin {VDD VSS} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            error "spares: [$inst getName] $pin is on no supply"
        }
    }
}

# RESULTS
# The route stage reads the patch's lists from this folder. Spares join the touched nets, so their ties are
# routed, but not the new cells, so that repair keeps them as they are.
set listing [open $env(OUT)/spares.txt w]
set spare_nets {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    puts $listing [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
close $listing
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        lappend spare_nets [$net getName]
    }
}

proc copy_list {name extra} {
    set names {}
    if {[info exists ::env(APPLY)] && $::env(APPLY) ne ""} {
        set listing [open $::env(APPLY)/$name]
        set names [split [string trim [read $listing]] "\n"]
        close $listing
    }
    set listing [open $::env(OUT)/$name w]
    foreach line [concat $names $extra] {
        if {$line ne ""} {
            puts $listing $line
        }
    }
    close $listing
}
copy_list new_cells.txt {}
copy_list touched.txt $spare_nets

set cluster_count [dict size $clusters]
set spare_count [expr {$cluster_count * [llength $cluster]}]
set skipped_text [join [lmap reason [dict keys $skipped] {
    format "%d %s" [llength [dict get $skipped $reason]] $reason
}] ", "]
puts [format "spares: %d clusters of %d cells in %d tiles of %.0f x %.0f um, %d spares and %d ties, %.2f%% of %d cells" \
    $cluster_count [llength $cluster] [expr {$columns * $rows}] [um $pitch_x] [um $pitch_y] $spare_count $tie_count \
    [expr {100.0 * $spare_count / $design_cells}] $design_cells]
puts "spares: skipped tiles: $skipped_text"
foreach reason [dict keys $skipped] {
    if {$reason ne "no logic"} {
        puts "spares: $reason: [join [lmap tile [dict get $skipped $reason] {format (%d,%d) {*}$tile}] { }]"
    }
}
puts "spares: $retried clusters placed again in another window of their tile"
puts [format "spares: %d clusters beside the patch's new cells, largest move from its start %.1f um, %d nets, %.1f s" \
    $beside_patch [um $largest_move] [llength $spare_nets] [expr {([clock milliseconds] - $started) / 1000.0}]]

write_db $env(OUT)/$env(DESIGN).odb
