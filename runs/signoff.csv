name,figure,value
cfr_partition,bench_latency_cycles,72
cfr_partition,bench_samples_per_cycle,64
cfr_partition,cell_area_um2,10958.9
cfr_partition,core_area_um2,23934.5
cfr_partition,die_area_um2,25436.9
cfr_partition,excepted_endpoints,0
cfr_partition,exceptions,1
cfr_partition,hold_slack_ns,0.00499
cfr_partition,period_ns,0.98
cfr_partition,power_mw,54.8128
cfr_partition,setup_slack_ns,0.0536
cfr_partition,synth_cells,69727
cfr_partition,timed_endpoints,48736
cfr_partition,wire_length_um,351762
cfr_partition-eco,bench_latency_cycles,72
cfr_partition-eco,bench_samples_per_cycle,64
cfr_partition-eco,cell_area_um2,10958.9
cfr_partition-eco,core_area_um2,23934.5
cfr_partition-eco,die_area_um2,25436.9
cfr_partition-eco,eco_changed_cells,0
cfr_partition-eco,excepted_endpoints,0
cfr_partition-eco,exceptions,1
cfr_partition-eco,hold_slack_ns,0.00499
cfr_partition-eco,period_ns,0.941
cfr_partition-eco,power_mw,56.5447
cfr_partition-eco,setup_slack_ns,0.0146
cfr_partition-eco,synth_cells,69727
cfr_partition-eco,timed_endpoints,48736
cfr_partition-eco,wire_length_um,351762
cfr_top,bench_latency_cycles,72
cfr_top,bench_samples_per_cycle,64
cfr_top,cell_area_um2,4279.64
cfr_top,core_area_um2,277148
cfr_top,die_area_um2,282478
cfr_top,excepted_endpoints,36
cfr_top,exceptions,5
cfr_top,hold_slack_ns,0.002108
cfr_top,max_delays_ns,0.98
cfr_top,period_ns,0.98
cfr_top,power_mw,464.299
cfr_top,setup_slack_ns,0
cfr_top,synth_cells,13109
cfr_top,timed_endpoints,37336
cfr_top,wire_length_um,412415
