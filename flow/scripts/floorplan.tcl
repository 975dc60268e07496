# DESIGN
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
source flow/scripts/read_libraries.tcl
read_verilog $env(NETLIST)
link_design $env(DESIGN)
set MODE func
read_sdc $env(SDC)
source $env(LAYER_RC)
set_thread_count $env(THREADS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set db [ord::get_db]

# AREA AT SCAN SIZE
# Flops are counted at the area of the scan twin that replaces them after this step.
set scan_twin [dict create]
foreach pair $env(SCAN_FLOPS) {
    lassign [split $pair :] plain scan
    dict set scan_twin $plain $scan
}
proc master_area {name} {
    set master [$::db findMaster $name]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set cell_area 0.0
set macro_area 0.0
set flop_count 0
set flop_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $name]}]
    } elseif {[dict exists $scan_twin $name]} {
        incr flop_count
        set flop_area [expr {$flop_area + [master_area [dict get $scan_twin $name]]}]
        set cell_area [expr {$cell_area + [master_area [dict get $scan_twin $name]]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $name]}]
    }
}

# OUTLINE
# The die is exactly ASPECT_RATIO wide to tall; the core fills it less a margin, in whole rows and sites.
set core_site [[$db findMaster sg13g2_inv_1] getSite]
set site_width [expr {double([$core_site getWidth]) / $dbu}]
set row_height [expr {double([$core_site getHeight]) / $dbu}]

# A level that drops into another's place takes its die and core as given: width, height, core origin and
# core size in um.
if {$env(FIXED_OUTLINE) ne ""} {
    lassign $env(FIXED_OUTLINE) die_width die_height left bottom core_width core_height
} else {
    set utilization [expr {$env(CORE_UTILIZATION) / 100.0}]
    set ratio $env(ASPECT_RATIO)
    set margin $env(CORE_MARGIN)
    set core_target [expr {($cell_area + $macro_area) / $utilization}]
    set core_height [expr {sqrt($core_target / $ratio)}]
    set rows [expr {int(round($core_height / $row_height))}]
    set core_height [expr {$rows * $row_height}]
    set sites [expr {int(round($core_target / $core_height / $site_width))}]
    set core_width [expr {$sites * $site_width}]
    set die_height [expr {$core_height + 2 * $margin}]
    set die_width [expr {round($die_height * $ratio * 100) / 100.0}]
    set die_height [expr {$die_width / $ratio}]
    set die_height [expr {round($die_height * 200) / 200.0}]
    set bottom [expr {round(($die_height - $core_height) / 2 / $row_height) * $row_height}]
    set left [expr {round(($die_width - $core_width) / 2 / $site_width) * $site_width}]
}
set core_area [list $left $bottom [expr {$left + $core_width + 0.001}] [expr {$bottom + $core_height + 0.001}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site [$core_site getName]

# Rows snap the core; take it back as built.
set core_box [$block getCoreArea]
set core_area [lmap edge [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {
    expr {double($edge) / $dbu}
}]
set core_width [expr {[lindex $core_area 2] - [lindex $core_area 0]}]
set core_height [expr {[lindex $core_area 3] - [lindex $core_area 1]}]

set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.2f x %.2f um (%.4f:1), core %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "floorplan: %d flops, cells at scan size %.0f um2, macros %.0f um2, utilization %.2f%%" \
    $flop_count $cell_area $macro_area $start_utilization]

# TRACKS
# The kit's own pitches miss the cell grid; these match it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# MACROS AND CHANNELS
source $env(MACRO_SCRIPT)

# PINS
source flow/scripts/pins.tcl

# SCAN FLOPS
# Swapped before the grid is built, which the kit's own replacement cannot survive.
source flow/scripts/scan_replace.tcl

# REGIONS
foreach script $env(REGION_SCRIPTS) {
    source $script
}

# POWER GRID
source flow/scripts/grid.tcl

# SAVE
write_db $env(OUT)/$env(DESIGN).odb
write_def $env(OUT)/$env(DESIGN).def
write_verilog $env(OUT)/$env(DESIGN).v
