read_db $env(DB)
set block [ord::get_db_block]

# NETS ON THE EDGES OVER CAPACITY
# Reads lines of "layer column row" and writes "layer column row net" for every net whose route guide on that layer
# crosses the gcell's edge (the north edge on a vertical layer, the east edge on a horizontal one), as the
# congestion script counts a guide's demand.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]

set wanted [dict create]
set listing [open $env(EDGES)]
foreach line [split [string trim [read $listing]] "\n"] {
    if {[llength $line] != 3} {
        error "edge_nets: cannot read the line '$line' of $env(EDGES)"
    }
    dict set wanted [join $line ,] 1
}
close $listing
if {[dict size $wanted] == 0} {
    error "edge_nets: $env(EDGES) names no edge"
}

set out [open $env(OUT) w]
set found 0
foreach net [$block getNets] {
    set seen [dict create]
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set box [$guide getBox]
        set x0 [expr {([$box xMin] - [lindex $grid_x 0]) / $step_x}]
        set y0 [expr {([$box yMin] - [lindex $grid_y 0]) / $step_y}]
        set x1 [expr {([$box xMax] - 1 - [lindex $grid_x 0]) / $step_x}]
        set y1 [expr {([$box yMax] - 1 - [lindex $grid_y 0]) / $step_y}]
        if {[$layer getDirection] eq "VERTICAL"} {
            incr y1 -1
        } else {
            incr x1 -1
        }
        for {set column $x0} {$column <= $x1} {incr column} {
            for {set row $y0} {$row <= $y1} {incr row} {
                set key [$layer getName],$column,$row
                if {[dict exists $wanted $key] && ![dict exists $seen $key]} {
                    dict set seen $key 1
                    puts $out "[$layer getName] $column $row [$net getName]"
                    incr found
                }
            }
        }
    }
}
close $out
puts "edge_nets: $found guides on [dict size $wanted] edges"
