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
padstow_ifr_eco1,bench_cycles,63320
padstow_ifr_eco1,bench_samples_per_kilocycle,1000
padstow_ifr_eco1,bench_segment_swaps,1
padstow_ifr_eco1,bench_table_swaps,6
padstow_ifr_eco1,cell_area_um2,856972
padstow_ifr_eco1,core_area_um2,2.19929e+06
padstow_ifr_eco1,die_area_um2,2.29002e+06
padstow_ifr_eco1,excepted_endpoints,5534
padstow_ifr_eco1,exceptions,10
padstow_ifr_eco1,hold_slack_ns,0.066239
padstow_ifr_eco1,max_delays_ns,72.27
padstow_ifr_eco1,period_ns,7.27
padstow_ifr_eco1,power_mw,42.4963
padstow_ifr_eco1,setup_slack_ns,0.252339
padstow_ifr_eco1,synth_cells,50346
padstow_ifr_eco1,timed_endpoints,29328
padstow_ifr_eco1,wire_length_um,2.76471e+06
padstow_ifr_eco2,bench_cycles,63320
padstow_ifr_eco2,bench_samples_per_kilocycle,1000
padstow_ifr_eco2,bench_segment_swaps,1
padstow_ifr_eco2,bench_table_swaps,6
padstow_ifr_eco2,cell_area_um2,870861
padstow_ifr_eco2,core_area_um2,2.19929e+06
padstow_ifr_eco2,die_area_um2,2.29002e+06
padstow_ifr_eco2,excepted_endpoints,5548
padstow_ifr_eco2,exceptions,10
padstow_ifr_eco2,hold_slack_ns,0.066239
padstow_ifr_eco2,max_delays_ns,72.27
padstow_ifr_eco2,period_ns,7.27
padstow_ifr_eco2,power_mw,42.6127
padstow_ifr_eco2,setup_slack_ns,0.203452
padstow_ifr_eco2,synth_cells,50881
padstow_ifr_eco2,timed_endpoints,29328
padstow_ifr_eco2,wire_length_um,3.01866e+06
padstow_ifr_f150,bench_cycles,63342
padstow_ifr_f150,bench_samples_per_kilocycle,1000
padstow_ifr_f150,bench_segment_swaps,1
padstow_ifr_f150,bench_table_swaps,6
padstow_ifr_f150,cell_area_um2,877852
padstow_ifr_f150,core_area_um2,2.19929e+06
padstow_ifr_f150,die_area_um2,2.29002e+06
padstow_ifr_f150,excepted_endpoints,5516
padstow_ifr_f150,exceptions,10
padstow_ifr_f150,hold_slack_ns,0.069482
padstow_ifr_f150,max_delays_ns,71.66
padstow_ifr_f150,period_ns,6.66
padstow_ifr_f150,power_mw,47.4207
padstow_ifr_f150,setup_slack_ns,0.240835
padstow_ifr_f150,synth_cells,51660
padstow_ifr_f150,timed_endpoints,30088
padstow_ifr_f150,wire_length_um,2.65146e+06
padstow_ifr_f150_eco2,bench_cycles,63342
padstow_ifr_f150_eco2,bench_samples_per_kilocycle,1000
padstow_ifr_f150_eco2,bench_segment_swaps,1
padstow_ifr_f150_eco2,bench_table_swaps,6
padstow_ifr_f150_eco2,cell_area_um2,894320
padstow_ifr_f150_eco2,core_area_um2,2.19929e+06
padstow_ifr_f150_eco2,die_area_um2,2.29002e+06
padstow_ifr_f150_eco2,excepted_endpoints,5522
padstow_ifr_f150_eco2,exceptions,10
padstow_ifr_f150_eco2,hold_slack_ns,0.087007
padstow_ifr_f150_eco2,max_delays_ns,71.66
padstow_ifr_f150_eco2,period_ns,6.66
padstow_ifr_f150_eco2,power_mw,47.1349
padstow_ifr_f150_eco2,setup_slack_ns,0.446057
padstow_ifr_f150_eco2,synth_cells,51971
padstow_ifr_f150_eco2,timed_endpoints,30097
padstow_ifr_f150_eco2,wire_length_um,2.74098e+06
padstow_ifr_respin,bench_cycles,63320
padstow_ifr_respin,bench_samples_per_kilocycle,1000
padstow_ifr_respin,bench_segment_swaps,1
padstow_ifr_respin,bench_table_swaps,6
padstow_ifr_respin,cell_area_um2,867592
padstow_ifr_respin,core_area_um2,2.19929e+06
padstow_ifr_respin,die_area_um2,2.29002e+06
padstow_ifr_respin,excepted_endpoints,5554
padstow_ifr_respin,exceptions,10
padstow_ifr_respin,hold_slack_ns,0.055346
padstow_ifr_respin,max_delays_ns,72.27
padstow_ifr_respin,period_ns,7.27
padstow_ifr_respin,power_mw,42.5181
padstow_ifr_respin,setup_slack_ns,0.604806
padstow_ifr_respin,synth_cells,51014
padstow_ifr_respin,timed_endpoints,29337
padstow_ifr_respin,wire_length_um,2.65623e+06
padstow_ifr_taps2,bench_cycles,96120
padstow_ifr_taps2,bench_samples_per_kilocycle,1000
padstow_ifr_taps2,bench_segment_swaps,1
padstow_ifr_taps2,bench_table_swaps,6
padstow_ifr_taps2,cell_area_um2,1.00926e+06
padstow_ifr_taps2,core_area_um2,2.84009e+06
padstow_ifr_taps2,die_area_um2,2.93967e+06
padstow_ifr_taps2,excepted_endpoints,6222
padstow_ifr_taps2,exceptions,10
padstow_ifr_taps2,hold_slack_ns,0.056099
padstow_ifr_taps2,max_delays_ns,72.27
padstow_ifr_taps2,period_ns,7.27
padstow_ifr_taps2,power_mw,44.828
padstow_ifr_taps2,setup_slack_ns,0.445191
padstow_ifr_taps2,synth_cells,59007
padstow_ifr_taps2,timed_endpoints,34912
padstow_ifr_taps2,wire_length_um,3.34169e+06
padstow_ifr_taps2_eco2,bench_cycles,96120
padstow_ifr_taps2_eco2,bench_samples_per_kilocycle,1000
padstow_ifr_taps2_eco2,bench_segment_swaps,1
padstow_ifr_taps2_eco2,bench_table_swaps,6
padstow_ifr_taps2_eco2,cell_area_um2,1.03737e+06
padstow_ifr_taps2_eco2,core_area_um2,2.84009e+06
padstow_ifr_taps2_eco2,die_area_um2,2.93967e+06
padstow_ifr_taps2_eco2,excepted_endpoints,6242
padstow_ifr_taps2_eco2,exceptions,10
padstow_ifr_taps2_eco2,hold_slack_ns,0.113621
padstow_ifr_taps2_eco2,max_delays_ns,72.27
padstow_ifr_taps2_eco2,period_ns,7.27
padstow_ifr_taps2_eco2,power_mw,45.8734
padstow_ifr_taps2_eco2,setup_slack_ns,0.37695
padstow_ifr_taps2_eco2,synth_cells,59455
padstow_ifr_taps2_eco2,timed_endpoints,34921
padstow_ifr_taps2_eco2,wire_length_um,3.3628e+06
