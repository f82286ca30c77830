name,figure,value
dbf_tile,bench_latency_cycles,22
dbf_tile,bench_samples_per_beam_cycle,2
dbf_tile,cell_area_um2,3476.63
dbf_tile,core_area_um2,5093.9
dbf_tile,die_area_um2,5441.96
dbf_tile,excepted_endpoints,0
dbf_tile,exceptions,2
dbf_tile,hold_slack_ns,0.010631
dbf_tile,period_ns,0.714
dbf_tile,power_mw,13.79
dbf_tile,setup_slack_ns,0.02728
dbf_tile,synth_cells,20086
dbf_tile,timed_endpoints,14412
dbf_tile,wire_length_um,110767
dbf_top,bench_latency_cycles,22
dbf_top,bench_samples_per_beam_cycle,2
dbf_top,cell_area_um2,7633.91
dbf_top,core_area_um2,97653.8
dbf_top,die_area_um2,126547
dbf_top,excepted_endpoints,348
dbf_top,exceptions,18
dbf_top,hold_slack_ns,0.003196
dbf_top,max_delays_ns,0.714
dbf_top,period_ns,0.714
dbf_top,power_mw,480.366
dbf_top,setup_slack_ns,0.016076
dbf_top,synth_cells,37524
dbf_top,timed_endpoints,49508
dbf_top,wire_length_um,592436
dbf_top_eco,bench_latency_cycles,22
dbf_top_eco,bench_samples_per_beam_cycle,2
dbf_top_eco,cell_area_um2,7688.87
dbf_top_eco,core_area_um2,97653.8
dbf_top_eco,die_area_um2,126547
dbf_top_eco,excepted_endpoints,348
dbf_top_eco,exceptions,18
dbf_top_eco,hold_slack_ns,0.003196
dbf_top_eco,max_delays_ns,0.714
dbf_top_eco,period_ns,0.714
dbf_top_eco,power_mw,480.684
dbf_top_eco,setup_slack_ns,0.015369
dbf_top_eco,synth_cells,37785
dbf_top_eco,timed_endpoints,49560
dbf_top_eco,wire_length_um,597898
