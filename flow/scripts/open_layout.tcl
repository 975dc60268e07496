source flow/scripts/read_libraries.tcl
read_db $env(DB)
set MODE func
read_sdc $env(SDC)
source $env(LAYER_RC)
set_thread_count $env(THREADS)
set_dont_use $env(PLACE_DONT_USE)
set block [ord::get_db_block]
