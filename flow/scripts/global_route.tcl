set ::clock_tree_built 1
source flow/scripts/open_layout.tcl
source flow/scripts/free_scan_enable.tcl

# INPUT ANTENNA DIODES
# The abstract that the chip reads carries no antenna figures, so wires that the chip brings to our inputs are
# judged only in its GDS. A diode beside every gate that an input port drives covers them.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        incr diode_count
        set diode [odb::dbInst_create $block $diode_master input_diode_$diode_count]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
    }
}
puts "global_route: $diode_count diodes at input loads"
global_connect
detailed_placement

# ROUTING LAYERS
# Metal2 and Metal3 lose most, since the rails and the SRAM pin edges crowd them; that roughly halves the
# detailed route against one flat figure.
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
# A route that overflows stops the flow here. Its database is kept under another name for a look at the
# congestion, so that make does not take it for a finished stage.
if {[catch {global_route -congestion_report_file $env(OUT)/congestion.rpt} message]} {
    write_db $env(OUT)/$env(DESIGN).overflow.odb
    error $message
}
estimate_parasitics -global_routing

# TIMING ON GLOBAL ROUTES
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $env(OUT)/congestion_repaired.rpt} message]} {
    write_db $env(OUT)/$env(DESIGN).overflow.odb
    error $message
}

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $env(OUT)/antenna.rpt
global_connect
check_placement

# REPORTS
estimate_parasitics -global_routing
source flow/scripts/report.tcl

write_db $env(OUT)/$env(DESIGN).odb
