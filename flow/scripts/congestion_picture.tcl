read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_def $env(DEF)

# ROUTER'S GCELLS
# Each gcell gets the router's demand over the tracks that were left to signals there, so that blockages and
# layer adjustments do not read as congestion.
set grid [[ord::get_db_block] getGCellGrid]
set tech [[ord::get_db] getTech]
set table [open $env(GCELLS)]
gets $table
while {[gets $table line] >= 0} {
    lassign $line name column row x0 y0 x1 y1 capacity usage demand
    set layer [$tech findLayer $name]
    $grid setCapacity $layer $column $row [expr {$capacity - $usage + $demand}]
    $grid setUsage $layer $column $row $demand
}
close $table

# HEAT MAP
# Display controls work only inside the window, so the picture is drawn in a window that closes behind it.
# Gcells under 60% are left dark to keep the picture small.
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing DisplayMin 60
    gui::set_heatmap Routing rebuild
    save_image -width $env(WIDTH) $env(IMAGE)
} false
