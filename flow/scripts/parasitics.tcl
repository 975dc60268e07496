# LAYOUT
# Read from the DEF with the kit's LEF, so that every cut carries the technology LEF's resistance and not the
# estimate's value kept in the flow's database.
foreach lef [list $env(TECH_LEF) $env(CELL_LEF) {*}$env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(DEF)

# EXTRACTION
# The kit's calibrated rules hold one nominal model. Each corner is that extraction with every ground and coupling
# capacitance scaled, and resistance left as extracted, which is how sign-off builds its slow and fast parasitics.
set corner $env(CORNER)
set scale $env(CAPACITANCE_SCALE)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $env(EXTRACTION_RULES)
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $env(SPEF)
puts "parasitics: $corner written with capacitance scaled by $scale"
