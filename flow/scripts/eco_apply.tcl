source flow/scripts/open_layout.tcl
source $env(PATCH)
set db [ord::get_db]

# Names of the cells and nets that the apply makes itself start as the patch's do, so that a later ECO on this
# layout names its own apart.
set prefix [expr {[info exists env(ECO_PREFIX)] ? $env(ECO_PREFIX) : "eco1_"}]

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc net_place {net} {
    set driver [net_driver $net]
    if {$driver ne ""} {
        return [center [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return ""
}

proc is_diode {inst} {
    string match sg13g2_antenna* [[$inst getMaster] getName]
}

# Cells that repeat their input: 0 for a buffer, 1 for an inverter, -1 for any other cell.
proc repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
        return 0
    }
    if {[string match sg13g2_inv_* $master]} {
        return 1
    }
    return -1
}

# FILL
remove_fillers

# NEW CELLS
# New flops are built as their scan twins at once; the patch names the synthesized cell.
set scan_twin [dict create]
foreach pair $env(SCAN_FLOPS) {
    lassign [split $pair :] plain twin
    dict set scan_twin $plain $twin
}
set new_insts {}
set new_flops {}
foreach entry $eco_cells {
    lassign $entry name master pins
    if {[dict exists $scan_twin $master]} {
        set master [dict get $scan_twin $master]
        lappend new_flops [escaped $name]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
    if {$inst eq "NULL"} {
        error "eco_apply: cannot create $name ($master)"
    }
    dict set new_insts [escaped $name] $inst
}

# NETS OF THE PATCH
# A reference names a new net, an input port, a constant, or an output pin of the released layout.
proc root_net {reference} {
    lassign $reference kind first second
    switch $kind {
        pin {
            set inst [$::block findInst $first]
            if {$inst eq "NULL"} {
                error "eco_apply: the layout has no $first"
            }
            set iterm [$inst findITerm $second]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block [escaped "${::prefix}${first}_$second"]]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$::block findBTerm $first]
            set net [$bterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block [escaped $first]]
                $bterm connect $net
            }
            return $net
        }
        net {
            set net [$::block findNet [escaped $first]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block [escaped $first]]
            }
            return $net
        }
    }
    error "eco_apply: reference $reference has no net"
}

# PLACES OF THE NEW CELLS
# Each new cell goes to the mean place of the standing drivers and sinks of its data pins, and of its new
# neighbours. Clock, reset, scan and high-fanout nets do not pull, new ones included, or a select line would
# gather a whole read multiplexer in one place.
# With ECO_COUNT_PATCH_LOADS set, a standing net's fanout counts the patch's new loads too, so that a select line
# with few standing pins that the patch gives hundreds of loads does not pull them all towards its driver.
set patch_loads [dict create]
if {[info exists env(ECO_COUNT_PATCH_LOADS)] && $env(ECO_COUNT_PATCH_LOADS)} {
    foreach entry $eco_cells {
        foreach {pin reference} [lindex $entry 2] {
            if {[lindex $reference 0] eq "pin" && $pin ni {CLK RESET_B SCE SCD}} {
                dict incr patch_loads [[root_net $reference] getName]
            }
        }
    }
}
proc fanout {net} {
    set count [llength [$net getITerms]]
    if {[dict exists $::patch_loads [$net getName]]} {
        incr count [dict get $::patch_loads [$net getName]]
    }
    return $count
}

set anchors [dict create]
set neighbours [dict create]
set net_cells [dict create]
foreach entry $eco_cells {
    lassign $entry name master pins
    set name [escaped $name]
    dict set anchors $name {}
    dict set neighbours $name {}
    foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "net"} {
            dict lappend net_cells [lindex $reference 1] $name
        } elseif {[lindex $reference 0] eq "pin" && $pin ni {CLK RESET_B SCE SCD}} {
            set net [root_net $reference]
            set place [net_place $net]
            if {[fanout $net] <= 16 && $place ne ""} {
                dict lappend anchors $name $place
            }
        }
    }
}
foreach entry $eco_endpoints {
    lassign $entry inst_name pin reference
    if {$inst_name eq "" || [lindex $reference 0] ne "net"} continue
    set inst [$block findInst $inst_name]
    set place [center $inst]
    if {[$inst isBlock]} {
        lassign [[$inst findITerm $pin] getAvgXY] found x y
        set place [list $x $y]
    }
    foreach name [expr {[dict exists $net_cells [lindex $reference 1]] ? [dict get $net_cells [lindex $reference 1]] : {}}] {
        dict lappend anchors $name $place
    }
}
dict for {net names} $net_cells {
    if {[llength $names] > 8} continue
    foreach first $names {
        foreach second $names {
            if {$first ne $second} {
                dict lappend neighbours $first $second
            }
        }
    }
}

set core [$block getCoreArea]
set fallback [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set sum_x 0
set sum_y 0
set anchored 0
dict for {name points} $anchors {
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
        incr anchored
    }
}
if {$anchored > 0} {
    set fallback [list [expr {$sum_x / $anchored}] [expr {$sum_y / $anchored}]]
}
set places [dict create]
dict for {name points} $anchors {
    dict set places $name $fallback
}
for {set round 0} {$round < 40} {incr round} {
    dict for {name points} $anchors {
        set all $points
        foreach other [dict get $neighbours $name] {
            lappend all [dict get $places $other]
        }
        if {[llength $all] == 0} continue
        set x 0
        set y 0
        foreach point $all {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set places $name [list [expr {round($x / [llength $all])}] [expr {round($y / [llength $all])}]]
    }
}
dict for {name inst} $new_insts {
    lassign [dict get $places $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# NEAREST LEAF
# A sink on a net that the layout buffered joins the leaf of that tree nearest to it, never its root. Leaves
# keep the root's polarity, and a clock pin joins only a leaf that already clocks a flop.
set leaf_cache [dict create]
proc tree_leaves {root} {
    if {[dict exists $::leaf_cache [$root getId]]} {
        return [dict get $::leaf_cache [$root getId]]
    }
    set leaves {}
    set queue [list [list $root 0]]
    set seen [dict create [$root getId] 1]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net parity
        set plain_loads 0
        set clock_loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[is_diode $inst]} continue
            set kind [repeater $inst]
            if {$kind < 0} {
                incr plain_loads
                if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
                    incr clock_loads
                }
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output getIoType] ne "OUTPUT" || $next eq "NULL" || [dict exists $seen [$next getId]]} continue
                dict set seen [$next getId] 1
                lappend queue [list $next [expr {$parity ^ $kind}]]
            }
        }
        if {$parity == 0 && $plain_loads > 0} {
            lappend leaves [list $net [net_place $net] $clock_loads]
        }
    }
    if {[llength $leaves] == 0} {
        lappend leaves [list $root [net_place $root] 0]
    }
    dict set ::leaf_cache [$root getId] $leaves
    return $leaves
}

# A leaf takes a new sink only while it has room under the fanout limit of the constraints and the kit, so a
# clock leaf never needs a buffer. Where no leaf has room the nearest one takes it, and repair buffers it.
set fanout_limit 8
proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![is_diode [$iterm getInst]]} {
            incr count
        }
    }
    return $count
}

proc nearest_leaf {root place pin} {
    set best ""
    set best_distance ""
    foreach room {1 0} {
        foreach leaf [tree_leaves $root] {
            lassign $leaf net where clocks
            if {$where eq "" || ($pin eq "CLK" && $clocks == 0)} continue
            if {$room && [sinks $net] >= $::fanout_limit} continue
            set gap [distance $where $place]
            if {$best_distance eq "" || $gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    return $root
}

# Every net whose pins change is recorded, so the route stage can take its wires off.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

set tie_count 0
proc connect_reference {iterm reference place} {
    set pin [[$iterm getMTerm] getName]
    if {[lindex $reference 0] eq "const"} {
        set master [expr {[lindex $reference 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set output [expr {[lindex $reference 1] ? "L_HI" : "L_LO"}]
        incr ::tie_count
        set tie [odb::dbInst_create $::block [$::db findMaster $master] "${::prefix}tie_$::tie_count"]
        $tie setLocation {*}$place
        $tie setPlacementStatus PLACED
        dict set ::new_insts [$tie getName] $tie
        set net [odb::dbNet_create $::block "${::prefix}tie_net_$::tie_count"]
        [$tie findITerm $output] connect $net
    } elseif {[lindex $reference 0] eq "net"} {
        set net [root_net $reference]
    } else {
        set net [nearest_leaf [root_net $reference] $place $pin]
    }
    $iterm connect $net
    touch $net
}

foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [dict get $new_insts [escaped $name]]
    foreach {pin reference} $pins {
        connect_reference [$inst findITerm $pin] $reference [center $inst]
    }
}

# RECONNECTED ENDPOINTS
# An output port keeps its buffer; the buffer's input moves instead.
set lost_loads {}
set reconnected 0
foreach entry $eco_endpoints {
    lassign $entry inst_name pin reference
    if {$inst_name eq ""} {
        set port_net [[$block findBTerm $pin] getNet]
        set driver [net_driver $port_net]
        if {$driver eq "" || [repeater [$driver getInst]] != 0} {
            error "eco_apply: output $pin has no port buffer to reconnect"
        }
        set iterm [[$driver getInst] findITerm A]
        set place [center [$driver getInst]]
    } else {
        set inst [$block findInst $inst_name]
        set iterm [$inst findITerm $pin]
        lassign [$iterm getAvgXY] found x y
        set place [list $x $y]
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend lost_loads [$old getName]
    }
    connect_reference $iterm $reference $place
    incr reconnected
}

# SCAN CHAINS
# Links of a chain pass buffers, inverters and the delay cells of hold repair.
proc link_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
          [string match sg13g2_dlygate* $master]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# A flop's predecessor is the flop whose output reaches its scan input through link cells.
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            return $inst
        }
        if {![link_cell $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The scan input that a flop's output reaches: the next flop's SCD or the input of a scan output buffer.
proc scan_sink {inst} {
    set queue [list [[$inst findITerm Q] getNet]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_out_buffer_* [$load getName]]} {
                return $iterm
            }
            if {[link_cell $load]} {
                lappend queue [output_net $load]
            }
        }
    }
    return ""
}

proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

set synchronizers {}
set listing [open $env(SYNCHRONIZERS)]
while {[gets $listing line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend synchronizers [string trim $line]
    }
}
close $listing

proc second_stage {inst} {
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $::synchronizers {
        if {$name eq "$prefix.stage2"} {
            return 1
        }
    }
    return 0
}

# Removed registers: the successor takes the removed flop's scan input.
set removed_count 0
foreach name $eco_registers_removed {
    set inst [$block findInst $name]
    set sink [scan_sink $inst]
    set scan_in [[$inst findITerm SCD] getNet]
    if {$sink ne ""} {
        touch [$sink getNet]
        lappend lost_loads [[$sink getNet] getName]
        $sink disconnect
        $sink connect $scan_in
        touch $scan_in
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            touch $net
            lappend lost_loads [$net getName]
        }
    }
    odb::dbInst_destroy $inst
    incr removed_count
}

# Chains are walked from their scan inputs, to know each flop's chain and each chain's length.
set chain_of [dict create]
set chain_length [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set length 0
    set queue [list [$bterm getNet]]
    set flop ""
    while {[llength $queue] > 0 && $flop eq ""} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set flop [$iterm getInst]
            } elseif {[link_cell [$iterm getInst]]} {
                lappend queue [output_net [$iterm getInst]]
            }
        }
    }
    while {$flop ne ""} {
        dict set chain_of [$flop getName] $chain
        incr length
        set sink [scan_sink $flop]
        set flop [expr {$sink ne "" && [[$sink getMTerm] getName] eq "SCD" ? [$sink getInst] : ""}]
    }
    dict set chain_length $chain $length
}

# New flops: scan enable from the nearest leaf of its tree, and a place in a chain of their clock between two
# flops near them, never at a chain's end. Of the places within 150 um of the nearest, the shortest chain wins,
# so that the chains stay even.
set scan_reach [expr {150 * [$block getDbUnitsPerMicron]}]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $chain_of [$inst getName]]} {
        lappend scan_flops [list $inst [center $inst]]
    }
}
set stitched 0
foreach name $new_flops {
    set flop [dict get $new_insts $name]
    set place [center $flop]
    connect_reference [$flop findITerm SCE] [list port scan_en] $place
    set domain [clock_source [$flop findITerm CLK]]
    set by_distance [lsort -integer -index 0 [lmap item $scan_flops {
        list [distance [lindex $item 1] $place] [lindex $item 0]
    }]]
    set choice ""
    set reach ""
    foreach item $by_distance {
        lassign $item gap successor
        if {$reach ne "" && $gap > $reach} break
        if {[second_stage $successor]} continue
        set predecessor [scan_source [$successor findITerm SCD]]
        if {$predecessor eq "" || [clock_source [$successor findITerm CLK]] ne $domain} continue
        if {$reach eq ""} {
            set reach [expr {$gap + $scan_reach}]
        }
        set length [dict get $chain_length [dict get $chain_of [$successor getName]]]
        if {$choice eq "" || $length < $best_length} {
            set choice $successor
            set best_length $length
        }
    }
    if {$choice eq ""} {
        error "eco_apply: no place in a $domain chain for $name"
    }
    set scan_in [$choice findITerm SCD]
    set link [$scan_in getNet]
    $scan_in disconnect
    [$flop findITerm SCD] connect $link
    set output [[$flop findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[escaped $name]_scan"]
        [$flop findITerm Q] connect $output
    }
    $scan_in connect $output
    touch $link
    touch $output
    set chain [dict get $chain_of [$choice getName]]
    dict set chain_of [$flop getName] $chain
    dict incr chain_length $chain
    lappend scan_flops [list $flop $place]
    incr stitched
}
set lengths [lmap chain [lsort -integer [dict keys $chain_length]] {dict get $chain_length $chain}]

# DEAD GATES
# Gates that drive nothing go, and then whatever fed only them, until none is left. Diodes on a dead net go
# with it. Registers, clock gates and macros stay.
set swept 0
set diodes 0
while {[llength $lost_loads] > 0} {
    set lost_loads [lassign $lost_loads name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set readers 0
    set net_diodes {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} continue
        if {[is_diode [$iterm getInst]]} {
            lappend net_diodes [$iterm getInst]
        } else {
            incr readers
        }
    }
    if {$readers > 0} continue
    set driver [net_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
        set alive 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set alive 1
            }
        }
        if {$alive} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm getIoType] eq "INPUT" && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
                touch $input
                lappend lost_loads [$input getName]
            }
        }
        odb::dbInst_destroy $inst
        incr swept
    }
    foreach diode $net_diodes {
        odb::dbInst_destroy $diode
        incr diodes
    }
    dict unset touched $name
    odb::dbNet_destroy $net
}

set floating {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} continue
    if {[net_driver $net] eq ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && ![is_diode [$iterm getInst]]} {
                lappend floating [$net getName]
                break
            }
        }
    }
}
if {[llength $floating] > 0} {
    error "eco_apply: [llength $floating] nets have readers and no driver, such as [lrange $floating 0 4]"
}

# LEGAL PLACES
# Standing cells are locked, so only the new cells move into free sites.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_insts [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# RESULTS
dict for {name inst} $new_insts {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
set listing [open $env(OUT)/new_cells.txt w]
foreach name [dict keys $new_insts] {
    puts $listing $name
}
close $listing
set listing [open $env(OUT)/touched.txt w]
foreach name [dict keys $touched] {
    if {[$block findNet $name] ne "NULL"} {
        puts $listing $name
    }
}
close $listing
set new_count [dict size $new_insts]
puts "eco_apply: [llength $new_flops] flops, [expr {$new_count - [llength $new_flops] - $tie_count}] gates and $tie_count ties added"
puts "eco_apply: $reconnected endpoints reconnected, $stitched flops stitched into scan chains of $lengths flops"
puts "eco_apply: $removed_count registers, $swept dead gates and $diodes diodes removed"
puts "eco_apply: [dict size $touched] nets touched"
write_db $env(OUT)/$env(DESIGN).odb

# The patched netlist: the starting layout's final netlist with the copied cones, as it enters routing and
# repair.
write_verilog $env(OUT)/$env(DESIGN).v
