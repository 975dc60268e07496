# LAYOUT AT ONE CORNER
if {![file exists $env(DEF)]} {
    puts "sram_reset_clear: FAIL $env(DEF) does not exist"
    exit 1
}
foreach lef [list $env(TECH_LEF) $env(CELL_LEF) {*}$env(MACRO_LEFS)] {
    read_lef $lef
}
set corner $env(CORNER)
set suffix [string toupper $corner]
read_liberty $env(${suffix}_LIB)
foreach lib $env(MACRO_${suffix}_LIBS) {
    read_liberty $lib
}
read_def $env(DEF)
read_spef $env(SPEF)
read_sdc $env(HANDOFF_SDC)

# PATHS THROUGH THE CLEARS
# The timer leaves the clear-to-output arcs out unless told, and sign-off's does, so the paths from the SRAM pin
# reset through the registers it clears to the SRAM inputs are timed here, with sign-off's 5% on-chip variation.
proc ns {seconds} {
    return [expr {abs($seconds) < 1e-3 ? $seconds * 1e9 : $seconds}]
}
set sta_preset_clear_arcs_enabled 1
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set hold2 [get_pins -quiet u_core_reset_sync.hold2*/CLK]
if {[llength $hold2] != 1} {
    puts "sram_reset_clear: FAIL the layout has no SRAM pin reset (u_core_reset_sync.hold2)"
    exit 1
}
set inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == input"]
set setup [lindex [find_timing_paths -path_delay max -from $hold2 -to $inputs] 0]
if {$setup eq ""} {
    puts "sram_reset_clear: FAIL no path from the SRAM pin reset to an SRAM input"
    exit 1
}
set setup_slack [ns [$setup slack]]
set setup_pin [get_full_name [$setup pin]]
set hold [lindex [find_timing_paths -path_delay min -from $hold2 -to $inputs] 0]
set hold_slack [ns [$hold slack]]
set hold_pin [get_full_name [$hold pin]]
puts [format "sram_reset_clear: %s setup slack %.3f ns at %s, hold slack %.3f ns at %s" \
    $corner $setup_slack $setup_pin $hold_slack $hold_pin]
if {$setup_slack < 0 || $hold_slack < 0} {
    puts "sram_reset_clear: FAIL $corner"
    exit 1
}
puts "sram_reset_clear: PASS $corner"
