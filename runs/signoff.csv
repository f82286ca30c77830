name,figure,value
dbf_tile,bench_latency_cycles,22
dbf_tile,bench_samples_per_beam_cycle,2
dbf_tile,cell_area_um2,3650.57
dbf_tile,core_area_um2,5266.3
dbf_tile,die_area_um2,5645.38
dbf_tile,excepted_endpoints,0
dbf_tile,exceptions,2
dbf_tile,hold_slack_ns,0.010161
dbf_tile,period_ns,0.714
dbf_tile,power_mw,14.5666
dbf_tile,setup_slack_ns,0.020774
dbf_tile,synth_cells,20537
dbf_tile,timed_endpoints,15148
dbf_tile,wire_length_um,114508
