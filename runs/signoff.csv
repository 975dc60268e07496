name,figure,value
padstow_ifr,bench_cycles,63320
padstow_ifr,bench_samples_per_kilocycle,1000
padstow_ifr,bench_segment_swaps,1
padstow_ifr,bench_table_swaps,6
padstow_ifr,cell_area_um2,849455
padstow_ifr,core_area_um2,2.19929e+06
padstow_ifr,die_area_um2,2.29002e+06
padstow_ifr,excepted_endpoints,5454
padstow_ifr,exceptions,10
padstow_ifr,hold_slack_ns,0.067803
padstow_ifr,max_delays_ns,72.27
padstow_ifr,period_ns,7.27
padstow_ifr,power_mw,42.0318
padstow_ifr,setup_slack_ns,0.519656
padstow_ifr,synth_cells,50120
padstow_ifr,timed_endpoints,29088
padstow_ifr,wire_length_um,2.61609e+06
