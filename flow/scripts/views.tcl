# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own. With both loaded, the fast view takes the slow corner's
# clock-to-output and hides hold misses from the chip.
set corner $env(CORNER)
set suffix [string toupper $corner]
read_liberty $env(${suffix}_LIB)
foreach lib $env(MACRO_${suffix}_LIBS) {
    read_liberty $lib
}
read_db $env(DB)
set_thread_count $env(THREADS)

# PARASITICS AND CONSTRAINTS
# The corner's hand-off SPEF and its constraints without driving cells. A driving cell on the clock port would be
# counted into every arc of the model.
read_spef $env(SPEF)
read_sdc $env(MODEL_SDC)

# VIEWS
write_timing_model -library_name $env(DESIGN)_$corner $env(LIB)
if {[info exists env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $env(LEF)
}
puts "views: $corner model written"
