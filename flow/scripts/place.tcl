source flow/scripts/read_libraries.tcl
read_db $env(DB)
set MODE func
read_sdc $env(SDC)
source $env(LAYER_RC)
set_thread_count $env(THREADS)
set_dont_use $env(PLACE_DONT_USE)
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]

# PORT BUFFERS
# Each switching port drives or is driven by one buffer, so the outside driver and load see a single cell.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density $env(PLACE_DENSITY)

# SCAN CHAINS
source flow/scripts/scan_stitch.tcl
global_connect

# CELLS THAT REPAIR KEEPS
if {$env(PLACE_DONT_TOUCH) ne ""} {
    set_dont_touch [get_cells $env(PLACE_DONT_TOUCH)]
}

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/scripts/report.tcl

# SAVE
write_db $env(OUT)/$env(DESIGN).odb
write_def $env(OUT)/$env(DESIGN).def
write_verilog $env(OUT)/$env(DESIGN).v
