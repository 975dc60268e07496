# Arguments: output folder, unit module, its parameters as NAME=VALUE words in one argument, then the RTL files.
set out [lindex $argv 0]
set unit [lindex $argv 1]
set parameters [lindex $argv 2]
set sources [lrange $argv 3 end]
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
set_dont_use $env(DONT_USE)

# REGISTERS
set_reset_inputs {rst_n ring_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# UNIT ALONE
# The unit is the top, with the parameters that the block gives it. The block's constraints name many ports
# that a unit lacks; those lines are skipped with a warning, and the unit keeps its clock.
set options {}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl -top $unit {*}$options {*}$sources
link_design $unit
set MODE func
set env(MODE) func
read_sdc -read_dir /opt/signoff $env(SDC)

# BUILD
synthesize
report_cell_usage -flat > $out/$unit.cells.txt
set counts [open $out/$unit.count w]
puts $counts "$unit [llength [get_cells -hierarchical *]] [llength [all_registers]]"
close $counts
