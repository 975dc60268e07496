proc fail {message} {
    puts stderr "port_table: $message"
    exit 1
}

proc expand_ports {word} {
    if {![regexp {^(.+)\[(\d+):(\d+)\]$} $word -> base first last]} {
        return [list $word]
    }
    set step [expr {$first <= $last ? 1 : -1}]
    set names {}
    for {set i $first} {$i != $last + $step} {incr i $step} {
        lappend names "$base\[$i\]"
    }
    return $names
}

# DEF units are nanometres, so three decimals are exact; a trailing zero goes.
proc um {value} {
    regsub {(\.\d\d)0$} [format %.3f $value] {\1}
}

proc uniform {values} {
    if {[llength [lsort -unique $values]] == 1} {
        return [lindex $values 0]
    }
    return varies
}

proc number {value} {
    set text [format %.3f $value]
    regsub {0+$} $text "" text
    regsub {\.$} $text ".0" text
    return $text
}

# Simple reStructuredText table; the first column must never be blank.
proc rst_table {header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {$row eq {}} {
            lappend lines $rule
            continue
        }
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format %-*s $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    join $lines "\n"
}

# PIN ORDER
set order_rows {}
set order_file [open $env(PIN_ORDER)]
while {[gets $order_file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [lassign $line edge anchor pitch]
    if {$edge ni {west south north east} || ![string is double -strict $pitch] || ![llength $words]} {
        fail "cannot read the pin order line '$line'"
    }
    foreach word $words {
        lappend order_rows [list $word $edge [expand_ports $word]]
    }
}
close $order_file

# SAME LAYOUT
# Sign-off names its inputs by their path in the project, and an ECO's run also reads the release's DEF as its
# frozen start. The layout is the DEF of the configuration's [files] table, expanded with its [vars].
package require json
set run $env(RUN_NAME)
set section ""
set variables [dict create]
set layout_key ""
set config_file [open $env(CONFIG)]
while {[gets $config_file line] >= 0} {
    if {[regexp {^\s*\[+\s*([\w.]+)\s*\]+} $line -> section]} continue
    if {![regexp {^\s*(\w+)\s*=\s*"([^"]*)"} $line -> key value]} continue
    if {$section eq "vars"} {
        dict set variables $key $value
    } elseif {$section eq "files" && $key eq "def"} {
        set layout_key $value
    }
}
close $config_file
if {$layout_key eq ""} {
    fail "$env(CONFIG) names no def in \[files\]"
}
for {set round 0} {$round <= [dict size $variables]} {incr round} {
    dict for {key value} $variables {
        set layout_key [string map [list "\$$key" $value] $layout_key]
    }
}
if {[string first "\$" $layout_key] >= 0} {
    fail "$env(CONFIG): cannot expand the def path $layout_key"
}
set report_file [open [file join $env(SIGNOFF) report.json]]
if {[catch {json::json2dict [read $report_file]} report]} {
    fail "the report of sign-off run $run does not read: $report"
}
close $report_file
set layout_hash [lindex [exec sha256sum $env(DEF)] 0]
if {![dict exists $report inputs $layout_key] || [dict get $report inputs $layout_key] ne $layout_hash} {
    fail "$env(DEF) is not the layout that sign-off run $run read as $layout_key"
}
set layout "the final DEF that sign-off run ``$run`` read (SHA-256 ``[string range $layout_hash 0 11]``)"

# DEF PINS
set def_file [open $env(DEF)]
set microns ""
set die ""
set pins [dict create]
set in_pins 0
set pin ""
while {[gets $def_file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> microns]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
        set die [list $x1 $y1 $x2 $y2]
        continue
    }
    if {[regexp {^PINS \d+} $line]} {
        set in_pins 1
        continue
    }
    if {!$in_pins} continue
    if {$line eq "END PINS"} break
    if {[regexp {^- (\S+) \+ NET \S+(.*)$} $line -> pin rest]} {
        set direction ""
        set use SIGNAL
        regexp {\+ DIRECTION (\S+)} $rest -> direction
        regexp {\+ USE (\S+)} $rest -> use
        dict set pins $pin [dict create direction $direction use $use shapes {} origin ""]
        continue
    }
    if {[regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        set pin_shapes [dict get $pins $pin shapes]
        lappend pin_shapes [list $layer $x1 $y1 $x2 $y2]
        dict set pins $pin shapes $pin_shapes
        continue
    }
    if {[regexp {^\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orientation]} {
        if {$orientation ne "N"} {
            fail "pin $pin is placed in orientation $orientation, which this table does not turn"
        }
        dict set pins $pin origin [list $x $y]
    }
}
close $def_file
if {$microns eq "" || $die eq "" || ![dict size $pins]} {
    fail "no units, die area or pins in $env(DEF)"
}
lassign $die die_x1 die_y1 die_x2 die_y2
set die_width [expr {double($die_x2 - $die_x1) / $microns}]
set die_height [expr {double($die_y2 - $die_y1) / $microns}]

proc pin_centre {name} {
    global pins microns
    set origin [dict get $pins $name origin]
    set shapes [dict get $pins $name shapes]
    if {$origin eq "" || [llength $shapes] != 1} {
        fail "pin $name has [llength $shapes] shapes and origin '$origin', expected one placed shape"
    }
    lassign $origin x y
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    list $layer [expr {($x + ($x1 + $x2) / 2.0) / $microns}] [expr {($y + ($y1 + $y2) / 2.0) / $microns}] \
        [format "%s x %s um" [um [expr {double($x2 - $x1) / $microns}]] [um [expr {double($y2 - $y1) / $microns}]]]
}

proc edge_of {x y} {
    global die_width die_height
    set tolerance 1.0
    if {$x < $tolerance} { return west }
    if {$x > $die_width - $tolerance} { return east }
    if {$y < $tolerance} { return south }
    if {$y > $die_height - $tolerance} { return north }
    return inside
}

# CONSTRAINTS BY MODE
# The constraints run in an interpreter of their own, where each command records what it sets. Before the clock
# tree the sign-off helper gives plain -clock options, so every budget is a number against its clock.
proc read_constraints {mode} {
    set child [interp create]
    $child eval [list set MODE $mode]
    $child eval {
        array set record {}
        set record(clocks) {}
        proc object_list {kind args} {
            return [list $kind [concat {*}[lmap arg $args {expr {[string index $arg 0] eq "-" ? [continue] : $arg}}]]]
        }
        proc get_ports {args} { object_list ports {*}$args }
        proc get_clocks {args} { object_list clocks {*}$args }
        proc all_inputs {args} { list inputs * }
        proc all_outputs {args} { list outputs * }
        proc all_clocks {args} { list clocks * }
        proc current_design {args} { list design * }
        proc create_clock {args} {
            set name [lindex $args [expr {[lsearch $args -name] + 1}]]
            set period [lindex $args [expr {[lsearch $args -period] + 1}]]
            lassign [lindex $args end] kind ports
            lappend ::record(clocks) [list $name $period $ports]
        }
        proc port_delay {direction arguments} {
            set clock ""
            set bound both
            set value ""
            set object ""
            for {set i 0} {$i < [llength $arguments]} {incr i} {
                set word [lindex $arguments $i]
                switch -- $word {
                    -clock { set clock [lindex $arguments [incr i]] }
                    -max { set bound max }
                    -min { set bound min }
                    -add_delay {}
                    default {
                        if {$value eq ""} {
                            set value $word
                        } else {
                            set object $word
                        }
                    }
                }
            }
            lappend ::record(delays) [list $direction $clock $bound $value $object]
        }
        proc set_input_delay {args} { port_delay input $args }
        proc set_output_delay {args} { port_delay output $args }
        proc set_case_analysis {value object} { lappend ::record(held) [list $value $object] }
        proc set_max_delay {value args} {
            set from [lsearch $args -from]
            if {$from >= 0} {
                lappend ::record(bounds) [list $value [lindex $args [expr {$from + 1}]]]
            }
        }
        foreach command {set_clock_uncertainty set_propagated_clock set_driving_cell set_load set_max_fanout
                         set_timing_derate set_false_path} {
            proc $command {args} {}
        }
        set record(delays) {}
        set record(held) {}
        set record(bounds) {}
    }
    if {[catch {$child eval [list source $::env(SDC)]} message]} {
        fail "the constraints do not read in mode $mode: $message"
    }
    set result [$child eval {array get record}]
    interp delete $child
    return $result
}

proc matching {object all_ports} {
    lassign $object kind patterns
    if {$kind ni {ports inputs outputs}} {
        return {}
    }
    set found {}
    foreach pattern $patterns {
        set glob [string map {[ \\[ ] \\]} $pattern]
        set matched [lsearch -all -inline -glob $all_ports $glob]
        if {![llength $matched]} {
            fail "the constraint pattern $pattern names no port"
        }
        lappend found {*}$matched
    }
    return $found
}

set signal_ports [dict keys [dict filter $pins script {name data} {expr {[dict get $data use] eq "SIGNAL"}}]]
set modes {func shift}
set timing {}
set delays {}
set periods {}
foreach mode $modes {
    array set record [read_constraints $mode]
    foreach clock $record(clocks) {
        lassign $clock name period ports
        foreach port $ports {
            dict set timing $mode $port [list clock $name $period]
        }
        dict set periods $mode $name $period
    }
    foreach entry $record(held) {
        lassign $entry value object
        foreach port [matching $object $signal_ports] {
            dict set timing $mode $port [list held $value]
        }
    }
    foreach entry $record(bounds) {
        lassign $entry value object
        foreach port [matching $object $signal_ports] {
            if {![dict exists $timing $mode $port]} {
                dict set timing $mode $port [list asynchronous $value]
            }
        }
    }
    foreach entry $record(delays) {
        lassign $entry direction clock bound value object
        if {![string is double -strict $value]} {
            fail "mode $mode: a $direction delay of '$value' is not a number"
        }
        foreach port [matching $object $signal_ports] {
            if {[dict exists $timing $mode $port] && [lindex [dict get $timing $mode $port] 0] in {clock held}} {
                continue
            }
            set bounds [expr {$bound eq "both" ? {max min} : [list $bound]}]
            foreach limit $bounds {
                dict set delays $mode $port $limit $value
            }
            dict set delays $mode $port clock $clock
            dict set timing $mode $port [list delay]
        }
    }
    array unset record
}

proc budget {mode port} {
    global timing delays
    if {![dict exists $timing $mode $port]} {
        fail "mode $mode: port $port has no clock, delay, case analysis or bound in the constraints"
    }
    set entry [dict get $timing $mode $port]
    switch -- [lindex $entry 0] {
        clock { return [list "clock itself" "period [number [lindex $entry 2]]"] }
        held { return [list "" "held at [lindex $entry 1]"] }
        asynchronous { return [list "asynchronous" "none"] }
    }
    set delay [dict get $delays $mode $port]
    foreach limit {max min} {
        if {![dict exists $delay $limit]} {
            fail "mode $mode: port $port has no -$limit delay"
        }
    }
    set text [number [dict get $delay max]]
    if {[dict get $delay min] != 0} {
        append text " (min [number [dict get $delay min]])"
    }
    list [dict get $delay clock] $text
}

# PORT ROWS
set rows {}
set listed {}
set shapes {}
foreach entry $order_rows {
    lassign $entry word edge names
    set positions {}
    set layers {}
    set directions {}
    set clocks {}
    set budgets {}
    foreach name $names {
        if {![dict exists $pins $name]} {
            fail "port $name of the pin order is not in the DEF"
        }
        if {$name in $listed} {
            fail "port $name appears twice in the pin order"
        }
        lappend listed $name
        lassign [pin_centre $name] layer x y shape
        if {[edge_of $x $y] ne $edge} {
            fail "port $name lies on the [edge_of $x $y] edge, but the pin order puts it on the $edge edge"
        }
        lappend positions [list $x $y]
        lappend layers $layer
        dict set shapes "$layer $shape" 1
        lappend directions [string tolower [dict get $pins $name direction]]
        set mode_budgets {}
        foreach mode $modes {
            lassign [budget $mode $name] clock text
            if {$clock ne ""} {
                lappend clocks $clock
            }
            lappend mode_budgets $text
        }
        lappend budgets $mode_budgets
    }
    foreach {what values} [list layer $layers direction $directions clock [lsort -unique $clocks] budget $budgets] {
        if {[llength [lsort -unique $values]] > 1} {
            fail "$word mixes more than one $what ([lsort -unique $values]), so it cannot stand in one row"
        }
    }
    set first [lindex $positions 0]
    set last [lindex $positions end]
    set pitch ""
    if {[llength $positions] > 1} {
        set pitch [uniform [lmap a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
            um [expr {hypot([lindex $b 0] - [lindex $a 0], [lindex $b 1] - [lindex $a 1])}]
        }]]
    }
    set clock [lindex [lsort -unique $clocks] 0]
    if {$clock eq ""} {
        set clock "case analysis"
    }
    lassign [lindex $budgets 0] func shift
    lappend rows [list "``$word``" [lindex $directions 0] $edge [lindex $layers 0] \
        "[um [lindex $first 0]], [um [lindex $first 1]]" \
        [expr {[llength $positions] > 1 ? "[um [lindex $last 0]], [um [lindex $last 1]]" : ""}] \
        $pitch $clock $func $shift]
}
foreach name $signal_ports {
    if {$name ni $listed} {
        fail "port $name of the DEF is missing from the pin order"
    }
}

# SUPPLY STRAPS
set supply_rows {}
set strap_area 0.0
foreach name [dict keys $pins] {
    if {[dict get $pins $name use] eq "SIGNAL"} continue
    lassign [dict get $pins $name origin] ox oy
    set centres {}
    set widths {}
    set layers {}
    set bottoms {}
    set tops {}
    foreach shape [dict get $pins $name shapes] {
        lassign $shape layer x1 y1 x2 y2
        lappend layers $layer
        lappend centres [expr {($ox + ($x1 + $x2) / 2.0) / $microns}]
        lappend widths [um [expr {double($x2 - $x1) / $microns}]]
        lappend bottoms [expr {double($oy + $y1) / $microns}]
        lappend tops [expr {double($oy + $y2) / $microns}]
        set strap_area [expr {$strap_area + double($x2 - $x1) * ($y2 - $y1) / $microns / $microns}]
    }
    set centres [lsort -real $centres]
    set pitch [uniform [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {um [expr {$b - $a}]}]]
    if {[llength [lsort -unique $layers]] != 1 || [llength [lsort -unique $widths]] != 1} {
        fail "supply $name has straps on [lsort -unique $layers] with widths [lsort -unique $widths]"
    }
    lappend supply_rows [list "``$name``" [string tolower [dict get $pins $name use]] [lindex $layers 0] \
        [llength $centres] [lindex $widths 0] $pitch \
        [um [lindex $centres 0]] [um [lindex $centres end]] \
        "[um [tcl::mathfunc::min {*}$bottoms]] to [um [tcl::mathfunc::max {*}$tops]]"]
}
if {![llength $supply_rows]} {
    fail "the DEF has no supply pins"
}

# OUTPUT
proc write_generated {name source paragraphs} {
    set handle [open [file join $::env(OUT) $name] w]
    puts $handle ".. Generated by make doc-tables (flow/scripts/port_table.tcl) from $source.\n   Do not edit.\n"
    puts $handle [join $paragraphs "\n\n"]
    close $handle
}

set period_notes {}
foreach mode $modes {
    set clocks [lmap {clock period} [dict get $periods $mode] {format "%s %s ns" $clock [number $period]}]
    lappend period_notes "[join $clocks {, }] in $mode"
}
set port_header {Port Dir Edge Layer "First x, y (um)" "Last x, y (um)" "Pitch (um)" Clock "Func (ns)" "Shift (ns)"}
write_generated ports.rst "the pin order, the constraints\n   and the final DEF of sign-off run $run" [list \
    "Ports of $layout, with the pin order and the constraints:" \
    [rst_table $port_header $rows] \
    "The die is [um $die_width] x [um $die_height] um. Every signal pin is a\
     [join [lsort [dict keys $shapes]] { or }] rectangle at the edge, and its position is the\
     centre of that rectangle. The clock periods are [join $period_notes { and }]."]

set supply_header {Supply Use Layer Straps "Width (um)" "Pitch (um)" "First x (um)" "Last x (um)" "y (um)"}
set coverage [expr {100.0 * $strap_area / ($die_width * $die_height)}]
write_generated supply.rst "the final DEF of sign-off run $run" [list \
    "Supply pins of $layout:" \
    [rst_table $supply_header $supply_rows] \
    [format "The supply straps cover %.1f%% of the die area." $coverage]]
puts "port_table: [llength $rows] rows for [llength $listed] ports, [llength $supply_rows] supplies"
