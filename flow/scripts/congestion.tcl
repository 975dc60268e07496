read_db $env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# ROUTER'S TABLE OF THE SAVED ROUTES
# An incremental session without edits routes nothing again, so the table printed at its end is that of the
# routes in the database.
global_route -start_incremental
global_route -end_incremental -verbose

# DEMAND FROM THE ROUTE GUIDES
# The grid keeps only capacity and usage, and usage includes the tracks lost to blockages and layer
# adjustments. A guide longer than one gcell crosses one edge for each gcell it enters, on its layer's
# direction. Nets under a wide rule take as many tracks as their width and spacing cover.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]

set layers {}
set bottom [[$tech findLayer $env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top [[$tech findLayer $env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom && [$layer getRoutingLevel] <= $top} {
        lappend layers [$layer getName]
        set vertical([$layer getName]) [expr {[$layer getDirection] eq "VERTICAL"}]
        set pitch([$layer getName]) [$layer getPitch]
    }
}

foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        if {$name ni $layers} continue
        set tracks 1
        if {$rule ne "NULL"} {
            set layer_rule [$rule getLayerRule [$guide getLayer]]
            if {$layer_rule ne "NULL"} {
                set tracks [expr {int(ceil(double([$layer_rule getWidth] + [$layer_rule getSpacing]) / $pitch($name)))}]
            }
        }
        set box [$guide getBox]
        set x0 [expr {([$box xMin] - [lindex $grid_x 0]) / $step_x}]
        set y0 [expr {([$box yMin] - [lindex $grid_y 0]) / $step_y}]
        set x1 [expr {([$box xMax] - 1 - [lindex $grid_x 0]) / $step_x}]
        set y1 [expr {([$box yMax] - 1 - [lindex $grid_y 0]) / $step_y}]
        if {$vertical($name)} {
            for {set column $x0} {$column <= $x1} {incr column} {
                for {set row $y0} {$row < $y1} {incr row} {
                    incr demand($name,$column,$row) $tracks
                }
            }
        } else {
            for {set column $x0} {$column < $x1} {incr column} {
                for {set row $y0} {$row <= $y1} {incr row} {
                    incr demand($name,$column,$row) $tracks
                }
            }
        }
    }
}

# GCELL TABLE
set units [$block getDbUnitsPerMicron]
set columns [llength $grid_x]
set rows [llength $grid_y]
set die [$block getDieArea]
set table [open $env(OUT)/gcells.txt w]
puts $table "layer column row x0 y0 x1 y1 capacity usage demand"
foreach name $layers {
    set layer [$tech findLayer $name]
    for {set column 0} {$column < $columns} {incr column} {
        set left [lindex $grid_x $column]
        set right [expr {$column + 1 < $columns ? [lindex $grid_x $column+1] : [$die xMax]}]
        for {set row 0} {$row < $rows} {incr row} {
            set lower [lindex $grid_y $row]
            set upper [expr {$row + 1 < $rows ? [lindex $grid_y $row+1] : [$die yMax]}]
            set used [expr {[info exists demand($name,$column,$row)] ? $demand($name,$column,$row) : 0}]
            puts $table [format "%s %d %d %.2f %.2f %.2f %.2f %g %g %d" $name $column $row \
                [expr {double($left) / $units}] [expr {double($lower) / $units}] \
                [expr {double($right) / $units}] [expr {double($upper) / $units}] \
                [$grid getCapacity $layer $column $row] [$grid getUsage $layer $column $row] $used]
        }
    }
}
close $table

# FLOORPLAN FEATURES
# Layers, macros with the edge that their pins face, keep-outs, the pass-through bands and the monitor bus pins,
# to name the crowded places.
proc microns {box} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.2f [expr {double($value) / $units}] }
}
set features [open $env(OUT)/features.txt w]
puts $features "die [microns $die]"
puts $features "core [microns [$block getCoreArea]]"
foreach name $layers {
    puts $features "layer $name [[$tech findLayer $name] getDirection]"
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set north 0
    set south 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        if {$y > ([$box yMin] + [$box yMax]) / 2} { incr north } else { incr south }
    }
    set edge [expr {$north > $south ? "north" : "south"}]
    puts $features "macro [$inst getName] [microns $box] $edge"
}
foreach blockage [$block getBlockages] {
    puts $features "keepout [microns [$blockage getBBox]]"
}
foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
        puts $features "band [$region getName] [microns $boundary]"
    }
}
foreach bterm [$block getBTerms] {
    if {![string match adc_* [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
        puts $features "pin [$bterm getName] [microns [$pin getBBox]]"
    }
}
close $features

# DEF FOR THE PICTURE
write_def $env(OUT)/groute.def
puts "congestion: [llength $layers] layers, $columns x $rows gcells of [expr {double($step_x) / $units}] um"
