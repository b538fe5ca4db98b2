name,figure,value
che,bench_idle_end_ns,180540
che,bench_idle_start_ns,174437
che,bench_lanes,3
che,bench_load_end_ns,174045
che,bench_load_start_ns,108285
che,bench_subband_cycles,2052
che,bench_symbol_cycles,72397
che,bench_tracker_latency,28
che,cell_area_um2,15322.8
che,core_area_um2,41728
che,die_area_um2,43559.2
che,excepted_endpoints,2324
che,exceptions,10
che,hold_slack_ns,0.006129
che,max_delays_ns,1.01725
che,period_ns,1.01725
che,power_mw,49.6982
che,setup_slack_ns,0.003946
che,subband_cycles_at_4_lanes,1539
che,symbol_cycles_at_4_lanes,54297.8
che,synth_cells,99442
che,timed_endpoints,61818
che,wire_length_um,927836
che_eco,bench_idle_end_ns,180540
che_eco,bench_idle_start_ns,174437
che_eco,bench_lanes,3
che_eco,bench_load_end_ns,174045
che_eco,bench_load_start_ns,108285
che_eco,bench_subband_cycles,2052
che_eco,bench_symbol_cycles,72397
che_eco,bench_tracker_latency,28
che_eco,cell_area_um2,15330.7
che_eco,core_area_um2,41728
che_eco,die_area_um2,43559.2
che_eco,excepted_endpoints,47676
che_eco,exceptions,11
che_eco,hold_slack_ns,0.00488
che_eco,max_delays_ns,1.01725
che_eco,period_ns,1.01725
che_eco,power_mw,49.722
che_eco,setup_slack_ns,0.005631
che_eco,subband_cycles_at_4_lanes,1539
che_eco,symbol_cycles_at_4_lanes,54297.8
che_eco,synth_cells,100341
che_eco,timed_endpoints,76989
che_eco,wire_length_um,928721
