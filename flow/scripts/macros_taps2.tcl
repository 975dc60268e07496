# MACRO COLUMN
# One column against the east edge, in three facing pairs from top to bottom: segment RAM (pins south), channel A,
# playout RAM (pins north) back to back with table RAM 0 (pins south), channel B, table RAM 1 (pins north) back to
# back with table RAM 2 (pins south), channel C, table RAM 3 (pins north).
proc find_macros {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

set segment_ram [find_macros *u_segment_ram*]
set playout_ram [find_macros *u_playout_ram*]
set table_rams [find_macros *u_table_ram*]
if {[llength $segment_ram] != 1 || [llength $playout_ram] != 1 || [llength $table_rams] != 4} {
    error "floorplan: expected one segment RAM, one playout RAM and four table RAMs"
}
lassign $table_rams table_ram_0 table_ram_1 table_ram_2 table_ram_3

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# CHANNEL DEMAND
# Each channel holds the logic at its SRAM pins (the driver of every input, the readers of every output), the
# units named for the channel, and one hold delay cell on every SRAM input that is not tied.
proc scan_area {inst} {
    set name [[$inst getMaster] getName]
    if {[dict exists $::scan_twin $name]} {
        set name [dict get $::scan_twin $name]
    }
    master_area $name
}

proc channel_demand {macros unit_patterns} {
    set members [dict create]
    set hold_pins 0
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set input [$iterm isInputSignal]
            set tied 0
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $macro || [[$inst getMaster] isBlock]} continue
                if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                    set tied 1
                } elseif {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
                    dict set members [$inst getName] $inst
                }
            }
            if {$input && !$tied} {
                incr hold_pins
            }
        }
    }
    set area [expr {$hold_pins * [master_area $::env(HOLD_CELL)]}]
    dict for {name inst} $members {
        set area [expr {$area + [scan_area $inst]}]
    }

    # Only registers keep their unit's name in the flat netlist, so a unit's gates are counted in proportion to
    # its registers, at the ratio of the whole design.
    set unit_flops 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $members $name]} continue
        foreach pattern $unit_patterns {
            if {[string match $pattern $name] && [dict exists $::scan_twin [[$inst getMaster] getName]]} {
                set area [expr {$area + [scan_area $inst] * $::logic_per_flop}]
                incr unit_flops
            }
        }
    }
    list $area [expr {[dict size $members] + $unit_flops}] $hold_pins
}

set logic_per_flop [expr {$cell_area / $flop_area}]
lassign [channel_demand [list $segment_ram $playout_ram] {u_timing_acc.* u_playout.* u_segment_store.*}] \
    demand_a members_a hold_a
lassign [channel_demand [list $table_ram_0 $table_ram_1] {}] demand_b members_b hold_b
lassign [channel_demand [list $table_ram_2 $table_ram_3] {}] demand_c members_c hold_c

lassign [macro_size $segment_ram] wide_width single_height
lassign [macro_size $table_ram_0] narrow_width double_height
set column_width [expr {max($wide_width, $narrow_width)}]
set halo $env(MACRO_HALO)
set west_halo $env(MACRO_WEST_HALO)
set back_gap $env(MACRO_BACK_GAP)

# CHANNEL HEIGHTS
# Each channel gets its demand at CHANNEL_DENSITY plus the two pin-side halos, and the height that is left is
# shared in proportion to demand. Channels A and B take whole rows and channel C the rest.
set density $env(CHANNEL_DENSITY)
set need_a [expr {$demand_a / $density / $column_width + 2 * $halo}]
set need_b [expr {$demand_b / $density / $column_width + 2 * $halo}]
set need_c [expr {$demand_c / $density / $column_width + 2 * $halo}]
set need [expr {$need_a + $need_b + $need_c}]
set free_height [expr {$core_height - 2 * $single_height - 4 * $double_height - 2 * $back_gap}]
if {$need > $free_height} {
    error [format "floorplan: channels need %.1f um, the column leaves %.1f um" $need $free_height]
}
set channel_a [expr {$need_a + ($free_height - $need) * $need_a / $need}]
set channel_a [expr {round($channel_a / $row_height) * $row_height}]
set channel_b [expr {$need_b + ($free_height - $need) * $need_b / $need}]
set channel_b [expr {round($channel_b / $row_height) * $row_height}]

# A level that drops into another's place takes that level's channels A and B; channel C keeps the rest.
if {$env(CHANNEL_A_HEIGHT) ne ""} {
    set channel_a $env(CHANNEL_A_HEIGHT)
}
if {$env(CHANNEL_B_HEIGHT) ne ""} {
    set channel_b $env(CHANNEL_B_HEIGHT)
}
set channel_c [expr {$free_height - $channel_a - $channel_b}]

puts [format "floorplan: channel A demand %.0f um2 (%d cells, %d hold pins), height %.2f um" \
    $demand_a $members_a $hold_a $channel_a]
puts [format "floorplan: channel B demand %.0f um2 (%d cells, %d hold pins), height %.2f um" \
    $demand_b $members_b $hold_b $channel_b]
puts [format "floorplan: channel C demand %.0f um2 (%d cells, %d hold pins), height %.2f um" \
    $demand_c $members_c $hold_c $channel_c]

# PLACEMENT
# place_macro takes the lower left corner of the turned macro.
lassign $core_area core_left core_bottom core_right core_top
proc snap {value} {
    expr {round($value / 0.005) * 0.005}
}
proc place_in_column {macro width y orientation} {
    place_macro -macro_name [$macro getName] -orientation $orientation -exact \
        -location [list [snap [expr {$::column_right - $width}]] [snap $y]]
}

set column_right $core_right
set y [expr {$core_top - $single_height}]
place_in_column $segment_ram $wide_width $y R0
set y [expr {$y - $channel_a - $single_height}]
place_in_column $playout_ram $wide_width $y MX
# Each back-to-back pair keeps a gap, because their Metal4 supply pins and well edges meet at the shared edge.
set y [expr {$y - $back_gap - $double_height}]
place_in_column $table_ram_0 $narrow_width $y R0
set y [expr {$y - $channel_b - $double_height}]
place_in_column $table_ram_1 $narrow_width $y MX
set y [expr {$y - $back_gap - $double_height}]
place_in_column $table_ram_2 $narrow_width $y R0
place_in_column $table_ram_3 $narrow_width $core_bottom MX

foreach macro [list $segment_ram $playout_ram {*}$table_rams] {
    $macro setPlacementStatus FIRM
}

# Rows and rails stop at the macros, whose Metal1 is all obstruction.
cut_rows

# HALOS
# Hard keep-outs: a wide one on the west side, a narrow one on the pin edge, none where a macro meets the core
# edge, and the gap itself between each back-to-back pair.
proc halo_box {macro west south north} {
    set box [$macro getBBox]
    set llx [expr {double([$box xMin]) / $::dbu - $west}]
    set lly [expr {max(double([$box yMin]) / $::dbu - $south, [lindex $::core_area 1])}]
    set urx [lindex $::core_area 2]
    set ury [expr {min(double([$box yMax]) / $::dbu + $north, [lindex $::core_area 3])}]
    create_blockage -region [list $llx $lly $urx $ury] -inst [$macro getName]
}
halo_box $segment_ram $west_halo $halo 0
halo_box $playout_ram $west_halo $back_gap $halo
halo_box $table_ram_0 $west_halo $halo 0
halo_box $table_ram_1 $west_halo $back_gap $halo
halo_box $table_ram_2 $west_halo $halo 0
halo_box $table_ram_3 $west_halo 0 $halo

set column_left [expr {$column_right - $column_width}]


