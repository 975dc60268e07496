set ::clock_tree_built 1
source flow/scripts/read_libraries.tcl
read_db $env(DB)
set MODE $env(MODE)
read_sdc $env(SDC)
source $env(LAYER_RC)
set_thread_count $env(THREADS)

# WORST SLACK
# Both corners in one mode, on the extracted layout, with the mode's own case analysis.
extract_parasitics -ext_model_file [file dirname $env(LAYER_RC)]/rcx_patterns.rules -for_timing
foreach corner {slow fast} {
    puts [format "eco_timing: %s %s setup %.3f ns, hold %.3f ns" $MODE $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -format end -group_path_count 5 > $env(OUT)/setup_$MODE.rpt
report_checks -path_delay min -corner fast -format end -group_path_count 5 > $env(OUT)/hold_$MODE.rpt
