read_db $env(DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_thread_count $env(THREADS)

remove_fillers

set inst [$block findInst $env(ENSEMBLE_CELL)]
if {$inst eq "NULL"} {
    error "ensemble_move: $env(ENSEMBLE_CELL) is not in $env(DB)"
}

# MOVE
# Every other cell is locked, so that legalisation moves only this one.
set locked {}
foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
        $other setPlacementStatus LOCKED
        lappend locked $other
    }
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + round($env(ENSEMBLE_SHIFT) * $units)}] $y

# LEGALISE
detailed_placement
foreach other $locked {
    $other setPlacementStatus PLACED
}
check_placement

lassign [$inst getLocation] new_x new_y
if {$new_x == $x && $new_y == $y} {
    error "ensemble_move: legalisation put $env(ENSEMBLE_CELL) back where it was"
}
write_db $env(OUT)/moved.odb
puts [format "ensemble_move: %s from (%.3f, %.3f) to (%.3f, %.3f) um" $env(ENSEMBLE_CELL) \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {double($new_x) / $units}] \
    [expr {double($new_y) / $units}]]
