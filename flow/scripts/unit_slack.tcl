# PLACED LAYOUT AT THE SLOW CORNER
foreach lef [list $env(TECH_LEF) $env(CELL_LEF) {*}$env(MACRO_LEFS)] {
    read_lef $lef
}
read_liberty $env(SLOW_LIB)
foreach lib $env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_def $env(DEF)
set MODE func
read_sdc $env(SDC)
source $env(LAYER_RC)
estimate_parasitics -placement

# WORST SETUP SLACK BY UNIT
# Every register and SRAM input of a unit, with the unit's instance prefix; the unit's three worst endpoints.
set report [open $env(REPORT) w]
puts $report [format "%-22s %8s %8s  %s" unit endpoints slack "worst endpoints"]
foreach unit $env(UNITS) {
    set pins [get_pins -quiet "$unit.*/D"]
    foreach pin [get_pins -quiet "$unit.*/A_DIN*"] {
        lappend pins $pin
    }
    if {[llength $pins] == 0} {
        error "unit_slack: no endpoint under $unit"
    }
    set worst {}
    foreach pin $pins {
        lappend worst [list [get_property $pin slack_max] [get_full_name $pin]]
    }
    set worst [lsort -real -index 0 $worst]
    set names [lmap entry [lrange $worst 0 2] {format "%s %.3f" [lindex $entry 1] [lindex $entry 0]}]
    puts $report [format "%-22s %8d %8.3f  %s" $unit [llength $pins] [lindex $worst 0 0] [join $names ", "]]
}
close $report
