read_db $env(DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# A logic cell is a placed core cell with an input on a signal net, which leaves out fill, antenna diodes and
# tie cells.
set cells [open $env(OUT) w]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
    set driven 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
            set driven 1
            break
        }
    }
    if {!$driven} continue
    set box [$inst getBBox]
    puts $cells [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    incr count
}
close $cells
if {$count == 0} {
    error "ensemble_cells: no logic cell in $env(DB)"
}
puts "ensemble_cells: $count logic cells"
