# LIBRARIES AND LAYOUT
read_liberty $env(SLOW_LIB)
foreach lib $env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_def $env(DEF)

set failures {}
proc fault {text} {
    lappend ::failures $text
    puts "loop: FAULT $text"
}

# EXCEPTIONS BY NAME
set exception_commands {set_multicycle_path set_false_path set_max_delay set_disable_timing}
foreach sdc $env(SDC_FILES) {
    set handle [open $sdc]
    set text [string map {"\\\n" " "} [read $handle]]
    close $handle
    set number 0
    foreach line [split $text "\n"] {
        incr number
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] ni $exception_commands} continue
        if {[regexp {timing_acc|\macc\M|\mratio} $line]} {
            fault "$sdc:$number names the accumulator: [string trim $line]"
        }
    }
}

# EXCEPTIONS BY EFFECT
# The constraint files are read with every exception held back, so each one can be
# tested against the loop before it takes effect.
foreach command $exception_commands {
    rename $command apply_$command
    proc $command {args} [format {lappend ::held_exceptions [list %s $args]} $command]
}
set held_exceptions {}
set MODE func
set ::env(MODE) func
if {[info exists env(CLOCK_TREE_BUILT)] && $env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
foreach sdc $env(SDC_FILES) {
    source $sdc
}
foreach command $exception_commands {
    rename $command {}
    rename apply_$command $command
}

source $env(LAYER_RC)
if {[info exists env(SPEF)] && $env(SPEF) ne ""} {
    read_spef $env(SPEF)
    puts "loop: parasitics from $env(SPEF)"
} else {
    estimate_parasitics -placement
    puts "loop: parasitics estimated from placement"
}

set accumulator [get_cells -quiet u_timing_acc.acc*]
if {[llength $accumulator] != 48} {
    fault "found [llength $accumulator] accumulator registers, expected 48"
}
set launch_pins [get_pins -of_objects $accumulator -filter "name == CLK"]
set capture_pins [get_pins -of_objects $accumulator -filter "name == D"]
set loop_names [dict create]
foreach pin [concat $launch_pins $capture_pins] {
    dict set loop_names [get_full_name $pin] 1
}
foreach cell $accumulator {
    dict set loop_names [get_full_name $cell] 1
}

proc touches_loop {objects} {
    foreach object $objects {
        switch [sta::object_type $object] {
            Clock {
                if {[get_name $object] eq "clk"} {
                    return 1
                }
            }
            Pin - Instance {
                if {[dict exists $::loop_names [get_full_name $object]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc readable {arguments} {
    set words {}
    foreach word $arguments {
        set names {}
        foreach item $word {
            if {[regexp {^_[0-9a-f]+_p_} $item]} {
                lappend names [expr {[sta::object_type $item] eq "Clock" ? [get_name $item] : [get_full_name $item]}]
            } else {
                lappend names $item
            }
        }
        lappend words [expr {[llength $names] > 3 ? "{[lrange $names 0 2] ...}" : $names}]
    }
    join $words " "
}

proc on_loop_path {throughs} {
    set arguments {}
    foreach through $throughs {
        lappend arguments -through $through
    }
    expr {[llength [find_timing_paths -from $::launch_pins {*}$arguments -to $::capture_pins -path_delay max]] > 0}
}

foreach exception $held_exceptions {
    lassign $exception command arguments
    set from {}
    set to {}
    set throughs {}
    set objects {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -regexp -- $word {
            {^-(rise_|fall_)?from$} {
                lappend from {*}[lindex $arguments [incr index]]
            }
            {^-(rise_|fall_)?to$} {
                lappend to {*}[lindex $arguments [incr index]]
            }
            {^-(rise_|fall_)?through$} {
                lappend throughs [lindex $arguments [incr index]]
            }
            {^-comment$} {
                incr index
            }
            {^-} {}
            default {
                lappend objects {*}$word
            }
        }
    }
    if {$command eq "set_disable_timing"} {
        set pins {}
        foreach object $objects {
            switch [sta::object_type $object] {
                Instance {
                    lappend pins {*}[get_pins -of_objects $object]
                }
                Pin {
                    lappend pins $object
                }
                default {
                    fault "set_disable_timing on a [sta::object_type $object] may reach the loop"
                }
            }
        }
        if {[llength $pins] > 0 && ([touches_loop $pins] || [on_loop_path [list $pins]])} {
            fault "set_disable_timing [readable $arguments] cuts the accumulator loop"
        }
    } else {
        set from_matches [expr {[llength $from] == 0 || [touches_loop $from]}]
        set to_matches [expr {[llength $to] == 0 || [touches_loop $to]}]
        set through_matches [expr {[llength $throughs] == 0 || [on_loop_path $throughs]}]
        if {$from_matches && $to_matches && $through_matches} {
            fault "$command [readable $arguments] matches the accumulator loop"
        }
    }
    $command {*}$arguments
}
puts "loop: [llength $held_exceptions] timing exceptions tested against the loop"

# SINGLE-CYCLE CHECK
set period [get_property [get_clocks clk] period]
if {abs($period - $env(CLOCK_PERIOD)) > 0.0005} {
    fault "clk has a period of $period ns, the specification's is $env(CLOCK_PERIOD) ns"
}

close [open $env(REPORT) w]
set worst ""
set checked 0
foreach capture $capture_pins {
    set ends [find_timing_paths -from $launch_pins -to $capture -path_delay max]
    set name [get_full_name $capture]
    if {[llength $ends] == 0} {
        fault "no timed path from the accumulator to $name"
        continue
    }
    set path_end [lindex $ends 0]
    if {[$path_end is_unconstrained] || ![$path_end is_check] || [$path_end is_path_delay]
        || [$path_end check_role] ne "setup" || [get_name [$path_end target_clk]] ne "clk"} {
        fault "$name is not checked as a setup path on clk"
        continue
    }
    # Path ends die with the next search, so their slack is read first.
    set slack [expr {[$path_end slack] * 1e9}]
    report_checks -from $launch_pins -to $capture -path_delay max -format full_clock_expanded -digits 3 >> $env(REPORT)
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
    incr checked
}

# The capture edge is the second clock line of each path in the report.
set handle [open $env(REPORT)]
set report [read $handle]
close $handle
set paths 0
foreach block [lrange [split [string map {Startpoint: \x01} $report] \x01] 1 end] {
    incr paths
    set edges [regexp -all -inline {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+clock clk \(rise edge\)} $block]
    set endpoint ""
    regexp {Endpoint: (\S+)} $block -> endpoint
    if {[llength $edges] != 6} {
        fault "$endpoint: the report shows no launch and capture edge of clk"
        continue
    }
    set launch [lindex $edges 2]
    set capture [lindex $edges 5]
    if {abs($launch) > 0.0005 || abs($capture - $period) > 0.0005} {
        fault [format "%s: launched at %s ns and captured at %s ns, not within one %.3f ns cycle" \
            $endpoint $launch $capture $period]
    }
    if {[regexp {max_delay|min_delay|multicycle} $block]} {
        fault "$endpoint: the report shows a delay exception"
    }
    if {![regexp {slack \((MET|VIOLATED)\)} $block]} {
        fault "$endpoint: the report has no slack"
    }
}
if {$paths != $checked} {
    fault "the report holds $paths paths for $checked endpoints"
}

if {$worst ne ""} {
    puts [format "loop: %d accumulator endpoints captured one %.3f ns cycle after launch, worst slack %.3f ns" \
        $checked $period $worst]
    if {$worst < 0} {
        fault [format "the loop misses the clock by %.3f ns" [expr {-$worst}]]
    }
}

if {[llength $failures] == 0 && $checked == 48} {
    puts "LOOP PASS"
} else {
    puts "LOOP FAIL: [llength $failures] faults"
    exit 1
}
