set ::clock_tree_built 1
source flow/scripts/open_layout.tcl
source flow/scripts/free_scan_enable.tcl

# START GATE
estimate_parasitics -global_routing
set start_slack [sta::worst_slack -max -corner slow]
if {$start_slack < $env(ROUTE_START_SLACK)} {
    error [format "route: setup misses by %.3f ns on the global routes, past the %.3f ns to start from" \
        $start_slack $env(ROUTE_START_SLACK)]
}

# DETAILED ROUTE
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
detailed_route -output_drc $env(OUT)/drc.rpt \
    -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -verbose 1
check_antennas -report_file $env(OUT)/antenna.rpt

# The database is written before extraction, which drops the router's patches.
write_db $env(OUT)/$env(DESIGN).odb

# REPORTS
set markers 0
if {[file exists $env(OUT)/drc.rpt]} {
    set report [open $env(OUT)/drc.rpt]
    set markers [llength [lsearch -all -regexp [split [read $report] "\n"] {^\s*violation type}]]
    close $report
}
puts "route: $markers router markers"
extract_parasitics -ext_model_file [file dirname $env(LAYER_RC)]/rcx_patterns.rules -for_timing
source flow/scripts/report.tcl
