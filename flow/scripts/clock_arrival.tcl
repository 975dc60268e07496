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
    set spef [file join [pwd] build [pid].clock_arrival.spef]
    file mkdir [file dirname $spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}
set session "$MODE $corner"

# SRAMS
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [string map {\\ ""} [$inst getName]]
    }
}
set macro_cells [lmap cell [get_cells *] {expr {[get_full_name $cell] in $macros ? $cell : [continue]}}]

# ARRIVALS AT THE REGISTERS
proc rise_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

if {![llength [all_clocks]]} {
    puts "$session: the constraints define no clock"
    exit 1
}
set failed 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
        set inst [get_cells -of_objects $pin]
        set inst_name [get_full_name $inst]
        if {$inst_name in $macros} continue
        if {[llength [lmap out [get_pins -of_objects $inst -filter "direction == output"] {
            expr {[sta::is_clock $out] ? $out : [continue]}
        }]]} continue
        set arrival [rise_arrival $pin]
        if {$arrival ne ""} {
            dict set arrivals $inst_name $arrival
        }
    }
    if {![dict size $arrivals]} {
        puts "$session $name: no register with a clock arrival"
        set failed 1
        continue
    }
    set values [dict values $arrivals]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%s %s: %d registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $session $name [llength $values] $low $high $mean [expr {$high - $low}]]

    foreach pin [get_pins -quiet -of_objects $macro_cells -filter "direction == input"] {
        if {$name ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} continue
        set arrival [rise_arrival $pin]
        if {$arrival ne ""} {
            puts [format "%s %s: macro clock pin %s at %.3f ns, %.3f ns ahead of the mean" \
                $session $name [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
        }
    }
}

exit $failed
