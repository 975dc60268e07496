# LAYOUT AT ONE CORNER
set corner $env(CORNER)
set mode $env(MODE)
set suffix [string toupper $corner]
read_liberty $env(${suffix}_LIB)
foreach lib $env(MACRO_${suffix}_LIBS) {
    read_liberty $lib
}
read_db $env(DB)
read_spef $env(SPEF)
set_thread_count $env(THREADS)

# FLOW CONSTRAINTS
set MODE $mode
set ::clock_tree_built 1
read_sdc $env(SDC)

# MEAN CLOCK ARRIVAL
set arrival [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set arrival $name [mean_clock_arrival $name]
    if {[dict get $arrival $name] <= 0.0} {
        error "handoff_sdc: $name has no propagated arrival at its registers"
    }
    puts [format "handoff_sdc: %s %s %s mean arrival %.4f ns" $mode $corner $name [dict get $arrival $name]]
}

# REPLAY
# The flow constraints run again in an interpreter of their own, where each constraint is only recorded with the
# line that issued it. Anything without a rule here stops the script, so no constraint is lost.
set source [open $env(SDC)]
set source_lines [split [read $source] "\n"]
close $source

set replay [interp create]
$replay eval [list set MODE $mode]
$replay eval {set ::clock_tree_built 1}
$replay eval {set ::recorded {}}
$replay eval {
    proc record {command args} {
        set line 0
        for {set level [info frame]} {$level > 0} {incr level -1} {
            set frame [info frame $level]
            if {[dict get $frame type] eq "source" && [dict exists $frame line]} {
                set line [dict get $frame line]
                break
            }
        }
        lappend ::recorded [list $command $line $args]
    }
    proc query {command args} {
        if {[llength $args]} {
            return "\[$command [list {*}$args]\]"
        }
        return "\[$command\]"
    }
    foreach command {get_ports get_clocks get_pins get_cells all_inputs all_outputs all_clocks current_design} {
        interp alias {} $command {} query $command
    }
    foreach command {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_driving_cell
            set_load set_max_fanout set_max_transition set_timing_derate set_input_delay set_output_delay
            set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing} {
        interp alias {} $command {} record $command
    }
    proc at_mean_arrival {clock} {
        record at_mean_arrival
        return [list -clock $clock -reference_pin MEAN_ARRIVAL]
    }
    rename source tcl_source
    proc source {file} {
        if {[file tail $file] eq "sdc.tcl" && [string match /opt/signoff/* $file]} {
            record source
            return
        }
        error "handoff_sdc: sources $file, which the hand-off constraints cannot carry"
    }
    proc unknown {args} {
        error "handoff_sdc: no rule for '[lindex $args 0]'"
    }
}
$replay eval [list tcl_source $env(SDC)]
set recorded [$replay eval {set ::recorded}]
interp delete $replay

# COMMENTS
# A constraint takes the comments above it, over plain Tcl lines, up to the previous constraint or the blank line
# above its first comment.
set constraint_pattern {^\s*(create_clock|set_[a-z_]+|source|read_sdc)\M}
set claimed [dict create]
proc comments_above {line} {
    upvar source_lines source_lines claimed claimed constraint_pattern constraint_pattern
    set found {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [lindex $source_lines $index]
        if {[regexp $constraint_pattern $text]} {
            break
        }
        if {[dict exists $claimed $index]} {
            break
        }
        if {[regexp {^\s*#} $text]} {
            dict set claimed $index 1
            set found [linsert $found 0 [string trim $text]]
        } elseif {[string trim $text] eq "" && [llength $found]} {
            break
        }
    }
    return $found
}

# PLAIN PORT DELAYS
# A port budget counts from the mean clock arrival at the port registers. Against the clock at the block's pin an
# input delay is therefore the budget plus that arrival, and an output delay the budget less it.
proc plain_delay {command arguments} {
    upvar arrival arrival
    set words {}
    set clock ""
    set relative 0
    set values {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -clock {
                set clock [lindex $arguments [incr index]]
                lappend words -clock $clock
            }
            -reference_pin {
                if {[lindex $arguments [incr index]] ne "MEAN_ARRIVAL"} {
                    error "handoff_sdc: $command names its own reference pin"
                }
                set relative 1
            }
            default {
                if {[string is double -strict $word]} {
                    lappend values [llength $words]
                }
                lappend words $word
            }
        }
    }
    if {[llength $values] != 1} {
        error "handoff_sdc: $command $arguments has no single delay"
    }
    if {$relative} {
        set position [lindex $values 0]
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set delay [expr {[lindex $words $position] + $sign * [dict get $arrival $clock]}]
        lset words $position [format %.3f $delay]
    }
    return $words
}

# HAND-OFF CONSTRAINTS
set plain [file join $env(OUT) $env(DESIGN)_${mode}_${corner}.sdc]
set model [file join $env(OUT) $env(DESIGN)_${mode}_${corner}_model.sdc]
set title "# Written by flow/scripts/handoff_sdc.tcl from $env(SDC), mode $mode, corner $corner."
set full_file [open $plain w]
set model_file [open $model w]
puts $full_file $title
puts $model_file "$title Without driving cells, for timing models."
set written 0
foreach entry $recorded {
    lassign $entry command line arguments
    set notes [comments_above $line]
    if {[llength $notes]} {
        foreach output [list $full_file $model_file] {
            puts $output ""
            puts $output [join $notes "\n"]
        }
    }
    if {$command in {at_mean_arrival source}} {
        continue
    }
    if {$command in {set_input_delay set_output_delay}} {
        set arguments [plain_delay $command $arguments]
    }
    set text [join [concat $command $arguments] " "]
    puts $full_file $text
    if {$command ne "set_driving_cell"} {
        puts $model_file $text
    }
    incr written
}
close $full_file
close $model_file
puts "handoff_sdc: $mode $corner $written constraints written to [file tail $plain] and [file tail $model]"
