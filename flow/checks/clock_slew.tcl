source flow/checks/open_final.tcl

# LIMITS FROM THE CONSTRAINTS
set constraints [file join [pwd] build [pid].clock_slew.sdc]
file mkdir [file dirname $constraints]
write_sdc $constraints
set handle [open $constraints]
set text [read $handle]
close $handle
file delete $constraints
set limits {}
foreach line [split $text "\n"] {
    if {[regexp {^set_max_transition -clock_path (\S+) \[get_clocks \{(.*)\}\]} $line -> limit clocks]} {
        foreach clock $clocks {
            dict set limits $clock $limit
        }
    }
}
if {![dict size $limits]} {
    puts "$session: the constraints set no clock-path transition limit, so there is nothing to judge"
    exit 0
}

# SLEW AT EVERY PIN OF THE TREES
# Buffers, gates, muxes and the clock pins of registers and macros alike: every pin that carries a clock.
set failed 0
set worst {}
set count {}
foreach pin [get_pins -of_objects [get_cells *]] {
    if {![sta::is_clock $pin]} continue
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {![dict exists $limits $name]} continue
        dict incr count $name
        if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slew [get_full_name $pin]]
        }
        if {$slew > [dict get $limits $name]} {
            puts [format "%s %s: %s at %.3f ns" $session $name [get_full_name $pin] $slew]
            set failed 1
        }
    }
}
dict for {name limit} $limits {
    if {![dict exists $worst $name]} {
        puts "$session $name: no clock pin found"
        set failed 1
        continue
    }
    lassign [dict get $worst $name] slew pin
    puts [format "%s %s: %d pins, worst slew %.3f ns at %s, limit %.3f ns: %s" $session $name \
        [dict get $count $name] $slew $pin $limit [expr {$slew > $limit ? "FAIL" : "PASS"}]]
}

exit $failed
