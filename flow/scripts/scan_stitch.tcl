# SCAN CHAINS
# Chains are stitched by location after global placement: chains 0 to 6 share the clk registers in horizontal
# bands, chain 7 takes every ring_clk register, and each band is walked east along its lower half and back west
# along its upper half, so every chain starts and ends near its pins on the west edge.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Synchronizer stages travel as one unit, first stage then second, so a first stage feeds only its second. The
# two stages of the core reset synchronizer's SRAM pin reset (hold1, hold2) travel the same way.
set synchronizers {}
set listing [open $env(SYNCHRONIZERS)]
while {[gets $listing line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend synchronizers [string trim $line]
    }
}
close $listing

set domains [dict create clk {} ring_clk {}]
set stages [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $source]} {
        error "scan: [$inst getName] is clocked from '$source', which has no chain"
    }
    set name [plain_name $inst]
    set unit ""
    foreach prefix $synchronizers {
        set pattern [string map {. \\. [ \\[ ] \\]} $prefix]
        if {[regexp "^$pattern\\.(stage\[12\])" $name -> stage]} {
            set unit $prefix
            dict set stages $prefix $stage $inst
        } elseif {[regexp "^$pattern\\.hold(\[12\])" $name -> number]} {
            set unit $prefix.hold
            dict set stages $prefix.hold stage$number $inst
        }
    }
    if {$unit eq ""} {
        dict lappend domains $source [list $inst]
    }
}
dict for {prefix pair} $stages {
    if {![dict exists $pair stage1] || ![dict exists $pair stage2]} {
        error "scan: synchronizer $prefix lacks a stage"
    }
    set first [dict get $pair stage1]
    set source [clock_source [$first findITerm CLK]]
    dict lappend domains $source [list $first [dict get $pair stage2]]
}

proc serpentine {units} {
    set by_height [lsort -command {apply {{a b} {
        expr {[lindex [location [lindex $a 0]] 1] - [lindex [location [lindex $b 0]] 1]}
    }}} $units]
    set half [expr {[llength $by_height] / 2}]
    set by_x {apply {{a b} {expr {[lindex [location [lindex $a 0]] 0] - [lindex [location [lindex $b 0]] 0]}}}}
    concat [lsort -command $by_x [lrange $by_height 0 [expr {$half - 1}]]] \
        [lsort -decreasing -command $by_x [lrange $by_height $half end]]
}

proc split_bands {units count} {
    set by_height [lsort -command {apply {{a b} {
        expr {[lindex [location [lindex $a 0]] 1] - [lindex [location [lindex $b 0]] 1]}
    }}} $units]
    set total 0
    foreach unit $by_height {
        incr total [llength $unit]
    }
    set bands {}
    set band {}
    set filled 0
    set index 1
    foreach unit $by_height {
        lappend band $unit
        incr filled [llength $unit]
        if {$filled >= $index * $total / double($count) && $index < $count} {
            lappend bands $band
            set band {}
            incr index
        }
    }
    lappend bands $band
    return $bands
}

set core_chains [expr {$env(SCAN_CHAINS) - 1}]
set chains [split_bands [dict get $domains clk] $core_chains]
lappend chains [dict get $domains ring_clk]
if {$env(RING_CHAIN) != $core_chains} {
    error "scan: the ring chain must be the last one"
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[plain_name $inst]_scan"]
        $iterm connect $net
    }
    return $net
}

set scan_buffer [$db findMaster $env(SCAN_BUFFER)]
set chain_index 0
foreach band $chains {
    set flops [concat {*}[serpentine $band]]

    # The scan input reaches its first flop through a buffer of its own, as every other port does.
    set in_buffer [odb::dbInst_create $block $scan_buffer "scan_in_buffer_$chain_index"]
    [$in_buffer findITerm A] connect [port_net "scan_in\[$chain_index\]"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain_index"]
    [$in_buffer findITerm X] connect $previous
    lassign [location [lindex $flops 0]] x y
    $in_buffer setLocation $x $y
    $in_buffer setPlacementStatus PLACED
    foreach flop $flops {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $flop]
    }

    # The RTL ties the scan outputs low; the last flop drives the port through a buffer of its own.
    set port [$block findBTerm "scan_out\[$chain_index\]"]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$chain_index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    lassign [location [lindex $flops end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts "place: scan chain $chain_index holds [llength $flops] flops"
    incr chain_index
}

# Constant drivers left without a reader go.
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set readers 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr readers [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {$readers == 0} {
        odb::dbInst_destroy $inst
    }
}
