# TAP SUM AND OUTPUT REGISTERS
# The tap-sum register sits just west of the column's keep-out at the height of the pair between channels B and
# C, so that both taps' sums reach it over about the same distance. The output register sits on the south edge
# over the converter pins. Each box is PASS_BAND_HEIGHT tall and wide enough for its flops at
# REGISTER_REGION_DENSITY.
proc register_members {patterns} {
    set members {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend members $inst
                break
            }
        }
    }
    if {[llength $members] == 0} {
        error "floorplan: no register matches $patterns"
    }
    return $members
}

proc register_region {name members llx lly urx ury} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {int($llx * $::dbu)}] [expr {int($lly * $::dbu)}] \
        [expr {int($urx * $::dbu)}] [expr {int($ury * $::dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "floorplan: %s holds %d flops in %.1f %.1f %.1f %.1f um" $name [llength $members] \
        $llx $lly $urx $ury]
}

proc members_width {members height} {
    set area 0.0
    foreach inst $members {
        set area [expr {$area + [master_area [[$inst getMaster] getName]]}]
    }
    expr {$area / $::env(REGISTER_REGION_DENSITY) / $height}
}

set register_height $env(PASS_BAND_HEIGHT)

set sum_members [register_members $env(TAP_SUM_REGISTERS)]
set sum_right [expr {$column_left - $west_halo}]
set sum_left [expr {$sum_right - [members_width $sum_members $register_height]}]
set pair_middle [expr {(double([[$table_ram_1 getBBox] yMin]) + [[$table_ram_2 getBBox] yMax]) / 2 / $dbu}]
register_region tap_sum $sum_members $sum_left [expr {$pair_middle - $register_height / 2}] \
    $sum_right [expr {$pair_middle + $register_height / 2}]

set output_members [register_members $env(OUTPUT_REGISTERS)]
set pin_left Inf
set pin_right -Inf
foreach bterm [$block getBTerms] {
    if {![string match dac_* [$bterm getName]]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_left [expr {min($pin_left, double([$box xMin]) / $dbu)}]
    set pin_right [expr {max($pin_right, double([$box xMax]) / $dbu)}]
}
set output_width [expr {max($pin_right - $pin_left, [members_width $output_members $register_height])}]
set output_middle [expr {($pin_left + $pin_right) / 2}]
register_region output_register $output_members [expr {$output_middle - $output_width / 2}] $core_bottom \
    [expr {$output_middle + $output_width / 2}] [expr {$core_bottom + $register_height}]
