# PASS-THROUGH CORRIDOR
# adc_in[i] and adc_out[i] share one x, so every bit runs straight up the corridor in the western third.
set pass_bits [llength [get_ports adc_in*]]
set corridor_pitch $env(CORRIDOR_PITCH)
set corridor_right [expr {$env(CORRIDOR_EAST_FRACTION) * $die_width}]
set corridor_left [expr {$corridor_right - $pass_bits * $corridor_pitch}]

# PIN ORDER
proc expand_ports {words} {
    set names {}
    foreach word $words {
        if {[regexp {^(.+)\[(\d+):(\d+)\]$} $word -> base first last]} {
            set step [expr {$first <= $last ? 1 : -1}]
            for {set i $first} {$i != $last + $step} {incr i $step} {
                lappend names "$base\[$i\]"
            }
        } else {
            lappend names $word
        }
    }
    return $names
}

proc snap_to {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

set placed_ports [dict create]
set order [open $env(PIN_ORDER)]
while {[gets $order line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set ports [expand_ports [lassign $line edge anchor pitch]]
    set count [llength $ports]
    set span [expr {($count - 1) * $pitch}]

    if {$edge in {north south}} {
        set layer Metal2
        set length $die_width
        set track 0.48
    } else {
        set layer Metal3
        set length $die_height
        set track 0.42
    }

    if {[regexp {^at:([0-9.]+)$} $anchor -> fraction]} {
        set start [expr {$fraction * $length}]
    } elseif {[regexp {^centre:([0-9.]+)$} $anchor -> fraction]} {
        set start [expr {$fraction * $length - $span / 2}]
    } elseif {$anchor eq "corridor"} {
        set start [expr {$corridor_left + $corridor_pitch / 2}]
    } elseif {[regexp {^west_of:(.+)$} $anchor -> pattern]} {
        set edge_x Inf
        foreach macro [find_macros $pattern] {
            set edge_x [expr {min($edge_x, double([[$macro getBBox] xMin]) / $dbu)}]
        }
        set start [expr {$edge_x - $env(MACRO_WEST_HALO) - $span}]
    } else {
        error "pins: unknown anchor $anchor"
    }

    set position [snap_to $start $track]
    foreach port $ports {
        if {[get_ports -quiet $port] eq ""} {
            error "pins: $port is in the pin order but not in the design"
        }
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $die_width $position] }
            south { set location [list $position 0] }
            north { set location [list $position $die_height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        dict set placed_ports $port $edge
        set position [expr {$position + $pitch}]
    }
}
close $order

foreach port [get_ports *] {
    if {![dict exists $placed_ports [get_full_name $port]]} {
        error "pins: [get_full_name $port] has no place in the pin order"
    }
}
puts [format "floorplan: %d pins placed, corridor %.2f to %.2f um" [dict size $placed_ports] $corridor_left $corridor_right]
