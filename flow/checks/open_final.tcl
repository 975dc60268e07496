# LAYOUT AT ONE CORNER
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

# CONSTRAINTS AFTER THE TREE
set MODE $env(MODE)
set ::clock_tree_built 1
read_sdc $env(SDC)
source $env(LAYER_RC)

# PARASITICS
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file dirname $env(LAYER_RC)]/rcx_patterns.rules

    # The timer sees the extracted wires only once they are read back as SPEF. Without this every net carried its
    # pin loads alone, and the clock arrivals came out 0.5 ns early at the slow corner.
    set spef [file join [pwd] build [pid].open_final.spef]
    file mkdir [file dirname $spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}
set session "$MODE $corner"
