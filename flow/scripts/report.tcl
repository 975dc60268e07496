# TIMING AT THE SLOW CORNER
set stage [file tail $env(OUT)]
set worst [sta::worst_slack -max -corner slow]
set total [sta::total_negative_slack -max -corner slow]
set hold [sta::worst_slack -min -corner fast]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
}
puts [format "%s: worst setup slack %.3f ns, total %.2f ns (slow); worst hold slack %.3f ns (fast); %d cells, %.0f um2" \
    $stage $worst $total $hold $cells $cell_area]

report_checks -path_delay max -corner slow -group_path_count 10 -format end > $env(OUT)/setup_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $env(OUT)/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $env(OUT)/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(OUT)/electrical.rpt
report_design_area > $env(OUT)/area.rpt
check_setup -verbose > $env(OUT)/check_setup.rpt

set summary [open $env(OUT)/summary.txt w]
puts $summary [format "worst_setup_ns %.3f\ntotal_setup_ns %.2f\nworst_hold_ns %.3f\ncells %d\ncell_area_um2 %.0f" \
    $worst $total $hold $cells $cell_area]
close $summary
check_setup -unconstrained_endpoints > $env(OUT)/unconstrained.rpt
