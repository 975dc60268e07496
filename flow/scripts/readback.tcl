set corner $env(CORNER)
set suffix [string toupper $corner]
set design $env(DESIGN)
set_thread_count $env(THREADS)

# FLAT LAYOUT
# The final layout with the corner's parasitics and the flow constraints, as sign-off times it.
if {$env(SOURCE) eq "flat"} {
    read_liberty $env(${suffix}_LIB)
    foreach lib $env(MACRO_${suffix}_LIBS) {
        read_liberty $lib
    }
    read_db $env(DB)
    read_spef $env(SPEF)
    set MODE func
    set ::clock_tree_built 1
    read_sdc $env(SDC)

    # No boundary path may rest on an SRAM model, or its figures are estimates.
    set macros [get_cells -hierarchical * -filter "ref_name =~ RM_*"]
    if {![llength $macros]} {
        error "readback: no SRAM found in the layout"
    }
    set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
    with_output_to_variable into {report_checks -from [all_inputs] -to $macro_inputs -unconstrained}
    with_output_to_variable out_of {report_checks -from $macros -to [all_outputs] -unconstrained}
    if {[string match "*No paths found*" $into] && [string match "*No paths found*" $out_of]} {
        puts "readback: flat $corner no boundary path reaches or leaves one of [llength $macros] SRAMs"
    } else {
        puts "readback: flat $corner a boundary path reaches or leaves an SRAM, so its figures are estimates"
    }
}

# HAND-OFF VIEWS
# The abstract, the corner's model and the hand-off constraints, with the block as one instance under a top whose
# ports carry the block's names. The kit's cell library is read only for the driving cell of the constraints.
if {$env(SOURCE) eq "views"} {
    read_lef $env(TECH_LEF)
    read_lef $env(LEF)
    read_liberty $env(${suffix}_LIB)
    read_liberty $env(LIB)

    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "readback: $env(LEF) holds no macro $design"
    }
    set widths [dict create]
    set directions [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        set bit -1
        regexp {^(.+)\[(\d+)\]$} $name -> name bit
        dict set directions $name [string tolower [$mterm getIoType]]
        dict set widths $name [expr {max($bit + 1, [dict exists $widths $name] ? [dict get $widths $name] : 0)}]
    }
    set top ${design}_readback
    set wrapper [file join $env(OUT) $top.v]
    set netlist [open $wrapper w]
    puts $netlist "module $top ([join [dict keys $directions] {, }]);"
    set connections {}
    dict for {name direction} $directions {
        set width [dict get $widths $name]
        if {$width > 0} {
            puts $netlist "  $direction \[[expr {$width - 1}]:0\] $name;"
        } else {
            puts $netlist "  $direction $name;"
        }
        lappend connections ".$name\($name\)"
    }
    puts $netlist "  $design block ([join $connections {, }]);"
    puts $netlist "endmodule"
    close $netlist
    read_verilog $wrapper
    link_design $top
    read_sdc $env(HANDOFF_SDC)
}

# PORT GROUPS
set groups {
    "modulator stream in"   {mod_valid mod_data[*]}
    "modulator ready out"   {mod_ready}
    "converter bus out"     {dac_valid dac_data[*]}
    "feedback in"           {fb_valid fb_data[*]}
    "pass-through in"       {adc_in[*]}
    "pass-through out"      {adc_out[*]}
    "ring in"               {ring_in_valid ring_in_data[*]}
    "ring out"              {ring_out_valid ring_out_data[*]}
    "scan in"               {scan_mode scan_en scan_in[*]}
    "scan out"              {scan_out[*]}
    "resets"                {rst_n ring_rst_n}
}
set grouped [dict create]
dict for {group patterns} $groups {
    foreach port [get_ports $patterns] {
        dict set grouped [get_full_name $port] $group
    }
}
set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set block [ord::get_db_block]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $grouped $name] && $name ni $clocks} {
        error "readback: port $name is in no group"
    }
}

# BOUNDARY SLACK
# An input's slack is that of its worst path into the block, an output's that of its worst path out.
proc worst {ports property} {
    set found INF
    foreach port $ports {
        set slack [get_property $port $property]
        if {$slack ne "INF" && ($found eq "INF" || $slack < $found)} {
            set found $slack
        }
    }
    return $found
}
set table [open $env(TABLE) w]
dict for {group patterns} $groups {
    set ports [get_ports $patterns]
    set line [list $group [llength $ports] [worst $ports slack_max] [worst $ports slack_min]]
    puts $table [join $line "\t"]
    if {$env(SOURCE) eq "flat"} {
        puts [format "readback: flat %s %-22s setup %s hold %s" $corner {*}[lreplace $line 1 1]]
    }
}
close $table

# AGAINST THE FLAT LAYOUT
# The views may read more slack than the flat layout by at most the tolerance. Sign-off launches an input from its
# reference register's late arrival and checks hold against the early one, while the hand-off constraints count
# from the mean, so inputs read up to the derate of the tree better. The reset bounds ignore clock latency, which
# a check arc of the model cannot, so they are listed and not judged.
if {[info exists env(FLAT_TABLE)]} {
    set tolerance $env(READBACK_TOLERANCE)
    set flat [dict create]
    set source [open $env(FLAT_TABLE)]
    foreach line [split [string trim [read $source]] "\n"] {
        lassign [split $line "\t"] group count setup hold
        dict set flat $group [list $count $setup $hold]
    }
    close $source
    set faults 0
    set table [open $env(COMPARISON) w]
    puts $table [join {group ports side flat views difference} "\t"]
    dict for {group patterns} $groups {
        if {![dict exists $flat $group]} {
            error "readback: $env(FLAT_TABLE) has no group $group"
        }
        lassign [dict get $flat $group] flat_count flat_setup flat_hold
        set ports [get_ports $patterns]
        if {$flat_count != [llength $ports]} {
            error "readback: $group has $flat_count ports flat and [llength $ports] in the views"
        }
        foreach side {setup hold} flat_slack [list $flat_setup $flat_hold] property {slack_max slack_min} {
            set view_slack [worst $ports $property]
            if {$flat_slack eq "INF" || $view_slack eq "INF"} {
                if {$flat_slack ne $view_slack} {
                    puts "readback: $corner $group $side is timed on one side only ($flat_slack, $view_slack), FAIL"
                    incr faults
                }
                set difference -
            } else {
                set difference [format %.3f [expr {$view_slack - $flat_slack}]]
                set verdict ""
                if {$group eq "resets"} {
                    set verdict ", not judged"
                } elseif {$difference > $tolerance} {
                    set verdict ", FAIL"
                    incr faults
                }
                puts [format "readback: %s %-22s %-5s flat %8.3f views %8.3f difference %+.3f%s" $corner $group \
                    $side $flat_slack $view_slack $difference $verdict]
            }
            puts $table [join [list $group [llength $ports] $side $flat_slack $view_slack $difference] "\t"]
        }
    }
    close $table
    if {$faults} {
        error "readback: $faults group figures of the views differ from the flat layout beyond $tolerance ns"
    }
}

# PASS-THROUGH
# adc_in reaches adc_out only through the two register stages, so no path may join them directly.
with_output_to_variable through {report_checks -from [get_ports adc_in*] -to [get_ports adc_out*] -unconstrained}
if {![string match "*No paths found*" $through]} {
    error "readback: a path runs straight from adc_in to adc_out"
}
puts "readback: $env(SOURCE) $corner no path straight from adc_in to adc_out"
