# Arguments: output folder, then the RTL files.
set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set top $env(DESIGN)
file mkdir $out

# LIBRARIES
set_thread_count $env(THREADS)
read_liberty $env(SLOW_LIB)
foreach lib $env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef -library $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef -library $lef
}

# Scan twins come in only at scan replacement, and flops without one never enter the netlist.
# The clock gate is barred from inference; the wrappers instantiate it.
set_dont_use $env(DONT_USE)

# REGISTERS
set_reset_inputs {rst_n ring_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Synchronizers stay whole modules, so no logic joins their stages and the scan stitcher can find them.
read_rtl -top $top {*}$sources
set_keep_hierarchy ifr_sync ifr_reset_sync
link_design $top

set listing [open $out/synchronizers.txt w]
foreach cell [get_cells -hierarchical -filter "ref_name =~ ifr_*sync"] {
    puts $listing [string map {/ .} [get_full_name $cell]]
}
close $listing

# CONSTRAINTS
set MODE func
set env(MODE) func
read_sdc -read_dir /opt/signoff $env(SDC)

# BUILD
synthesize -stages $out/stages
write_netlist -flat $out/$top.v

# REPORTS
report_cell_usage -flat > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_checks -path_count 20 > $out/synth_timing.txt
report_wns > $out/synth_wns.txt
