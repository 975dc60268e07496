# PASS-THROUGH STAGES
# The first stage sits a third of the way up the corridor and the second two thirds, so no wire of the bus is
# longer than about a third of the die.
proc stage_region {name stage fraction} {
    set band $::env(PASS_BAND_HEIGHT)
    set centre [expr {[lindex $::core_area 1] + $fraction * $::core_height}]
    set llx [expr {int($::corridor_left * $::dbu)}]
    set urx [expr {int($::corridor_right * $::dbu)}]
    set lly [expr {int(($centre - $band / 2) * $::dbu)}]
    set ury [expr {int(($centre + $band / 2) * $::dbu)}]
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $llx $lly $urx $ury
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$::block getInsts] {
        if {[regexp "^u_passthrough\\.$stage\\\\?\\\[" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts [format "floorplan: %s holds %d flops at %.1f um" $name $members $centre]
}
stage_region pass_stage1 stage1 [expr {1.0 / 3}]
stage_region pass_stage2 stage2 [expr {2.0 / 3}]
