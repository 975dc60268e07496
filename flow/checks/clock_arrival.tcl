source flow/checks/open_final.tcl

proc rise_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [string map {\\ ""} [$inst getName]]
    }
}
set macro_cells [lmap cell [get_cells *] {expr {[get_full_name $cell] in $macros ? $cell : [continue]}}]

# PORTS WITH A BUDGET
# Ports under case analysis hold one value in this mode and do not count.
set constraints [file join [pwd] build [pid].clock_arrival.sdc]
file mkdir [file dirname $constraints]
write_sdc $constraints
set handle [open $constraints]
set text [read $handle]
close $handle
file delete $constraints
set held {}
set budgets {}
foreach line [split $text "\n"] {
    if {[regexp {^set_case_analysis \S+ \[get_ports \{(.*)\}\]} $line -> ports]} {
        lappend held {*}$ports
    } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(.*)\}\]} \
                   $line -> direction clock ports]} {
        foreach port $ports {
            dict lappend budgets $clock [list $direction $port]
        }
    }
}

# ARRIVALS AT THE REGISTERS
set failed 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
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

    # PORT REGISTERS
    set limit [expr {0.03 * $period}]
    set port_registers {}
    if {[dict exists $budgets $name]} {
        foreach entry [dict get $budgets $name] {
            lassign $entry direction port
            if {$port in $held} continue
            if {$direction eq "input"} {
                set reached [get_fanout -from [get_ports $port] -flat -endpoints_only -only_cells]
            } else {
                set reached [get_fanin -to [get_ports $port] -flat -startpoints_only -only_cells]
            }
            foreach inst $reached {
                set inst_name [get_full_name $inst]
                if {[dict exists $arrivals $inst_name]} {
                    dict set port_registers $inst_name [dict get $arrivals $inst_name]
                }
            }
        }
    }
    set worst 0.0
    set worst_name ""
    dict for {inst_name arrival} $port_registers {
        set offset [expr {abs($arrival - $mean)}]
        if {$offset > $worst} {
            set worst $offset
            set worst_name $inst_name
        }
        if {$offset > $limit} {
            puts [format "%s %s: port register %s at %.3f ns, %.3f ns from the mean" \
                $session $name $inst_name $arrival [expr {$arrival - $mean}]]
        }
    }
    set verdict [expr {$worst > $limit ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "%s %s: %d port registers, worst %.3f ns from the mean (%s), limit %.3f ns: %s" \
        $session $name [dict size $port_registers] $worst $worst_name $limit $verdict]
}

exit $failed
