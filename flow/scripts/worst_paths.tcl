# LIBRARIES OF ONE CORNER
# One corner a session, as sign-off times them, so that no arc takes the other corner's delay.
set corner $env(CORNER)
set suffix [string toupper $corner]
read_liberty $env(${suffix}_LIB)
foreach lib $env(MACRO_${suffix}_LIBS) {
    read_liberty $lib
}
read_db $env(DB)
set_thread_count $env(THREADS)

# PARASITICS AND CONSTRAINTS
# The wires go in first, because the constraints take the port budgets' reference from the clock arrivals.
read_spef $env(SPEF)
set MODE $env(MODE)
set ::clock_tree_built 1
read_sdc $env(SDC)

# Gates whose inputs carry one signal are timed input by input, as sign-off times them.
source $env(TIMER_LIKE_SIGNOFF)

# WORST PATHS
# Five paths in each path group, one to an endpoint. The table takes the five worst of all groups.
set name $env(OUT)/paths.$MODE.$corner
foreach {side check} {max setup min hold} {
    report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {input_pin slew cap fanout} \
        -digits 4 > $name.$check.rpt
}
puts [format "worst_paths: %s %s setup %.4f ns, hold %.4f ns" $MODE $corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]
