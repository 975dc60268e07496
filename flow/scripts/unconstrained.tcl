source flow/scripts/open_layout.tcl
check_setup -unconstrained_endpoints > $env(OUT)/unconstrained.rpt
