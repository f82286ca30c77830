name,figure,value
dbf_b2_tile,bench_latency_cycles,22
dbf_b2_tile,bench_samples_per_beam_cycle,2
dbf_b2_tile,bench_steered_from_ns,12092.2
dbf_b2_tile,bench_steered_to_ns,12758.2
dbf_b2_tile,cell_area_um2,1800.92
dbf_b2_tile,core_area_um2,2676.42
dbf_b2_tile,die_area_um2,2948.78
dbf_b2_tile,excepted_endpoints,0
dbf_b2_tile,exceptions,2
dbf_b2_tile,hold_slack_ns,0.011724
dbf_b2_tile,period_ns,0.666
dbf_b2_tile,power_mw,9.98346
dbf_b2_tile,setup_slack_ns,0.020525
dbf_b2_tile,synth_cells,10298
dbf_b2_tile,timed_endpoints,7276
dbf_b2_tile,wire_length_um,50471.4
dbf_b2_top,bench_latency_cycles,22
dbf_b2_top,bench_samples_per_beam_cycle,2
dbf_b2_top,bench_steered_from_ns,12092.2
dbf_b2_top,bench_steered_to_ns,12758.2
dbf_b2_top,cell_area_um2,4563.96
dbf_b2_top,core_area_um2,47711.6
dbf_b2_top,die_area_um2,69004.2
dbf_b2_top,excepted_endpoints,276
dbf_b2_top,exceptions,18
dbf_b2_top,hold_slack_ns,0.007898
dbf_b2_top,max_delays_ns,0.666
dbf_b2_top,period_ns,0.666
dbf_b2_top,power_mw,266.128
dbf_b2_top,setup_slack_ns,0.02295
dbf_b2_top,synth_cells,21523
dbf_b2_top,timed_endpoints,27944
dbf_b2_top,wire_length_um,252935
dbf_tile,bench_latency_cycles,22
dbf_tile,bench_samples_per_beam_cycle,2
dbf_tile,bench_steered_from_ns,22184.8
dbf_tile,bench_steered_to_ns,22850.8
dbf_tile,cell_area_um2,3595.65
dbf_tile,core_area_um2,5241.22
dbf_tile,die_area_um2,5594.17
dbf_tile,excepted_endpoints,0
dbf_tile,exceptions,2
dbf_tile,hold_slack_ns,0.011416
dbf_tile,period_ns,0.666
dbf_tile,power_mw,22.9067
dbf_tile,setup_slack_ns,0.023354
dbf_tile,synth_cells,20468
dbf_tile,timed_endpoints,14484
dbf_tile,wire_length_um,115096
dbf_top,bench_latency_cycles,22
dbf_top,bench_samples_per_beam_cycle,2
dbf_top,bench_steered_from_ns,22184.8
dbf_top,bench_steered_to_ns,22850.8
dbf_top,cell_area_um2,7828.53
dbf_top,core_area_um2,97653.8
dbf_top,die_area_um2,126547
dbf_top,excepted_endpoints,348
dbf_top,exceptions,18
dbf_top,hold_slack_ns,0.003707
dbf_top,max_delays_ns,0.666
dbf_top,period_ns,0.666
dbf_top,power_mw,562.584
dbf_top,setup_slack_ns,0.015023
dbf_top,synth_cells,38560
dbf_top,timed_endpoints,49660
dbf_top,wire_length_um,572694
dbf_top_eco,bench_latency_cycles,22
dbf_top_eco,bench_samples_per_beam_cycle,2
dbf_top_eco,bench_steered_from_ns,22172.2
dbf_top_eco,bench_steered_to_ns,22886.2
dbf_top_eco,cell_area_um2,7768.34
dbf_top_eco,core_area_um2,97653.8
dbf_top_eco,die_area_um2,126547
dbf_top_eco,excepted_endpoints,348
dbf_top_eco,exceptions,18
dbf_top_eco,hold_slack_ns,0.004622
dbf_top_eco,max_delays_ns,0.714
dbf_top_eco,period_ns,0.714
dbf_top_eco,power_mw,521.834
dbf_top_eco,setup_slack_ns,0.022732
dbf_top_eco,synth_cells,38048
dbf_top_eco,timed_endpoints,49660
dbf_top_eco,wire_length_um,601480
