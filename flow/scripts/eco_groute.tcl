read_db $env(DB)
set block [ord::get_db_block]
set_thread_count $env(THREADS)

# A fresh global route of a finished layout, without fill and detailed wires, as release 1.0's congestion
# report read it before detailed routing.
remove_fillers
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
source flow/scripts/eco_layers.tcl
global_route
write_db $env(OUT)/groute.odb
