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

# CONSTRAINTS WITHOUT DRIVERS
# The driving cell on the clock port would be counted into every arc of the model.
set source [open $env(SDC)]
set lines [split [read $source] "\n"]
close $source
set constraints $env(OUT)/$env(DESIGN)_$corner.sdc
set copy [open $constraints w]
foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $copy $line
    }
}
close $copy
set MODE func
set ::clock_tree_built 1
read_sdc $constraints
source $env(LAYER_RC)

# VIEWS
extract_parasitics -ext_model_file [file dirname $env(LAYER_RC)]/rcx_patterns.rules -for_timing
write_timing_model -library_name $env(DESIGN)_$corner $env(OUT)/$env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $env(OUT)/$env(DESIGN).lef
}
puts "views: $corner model written"
