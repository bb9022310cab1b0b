name,figure,value
pru,bench_cycles,7033
pru,bench_hit_latency_cycles,6
pru,bench_throughput_gbps,64
pru,cell_area_um2,15854.8
pru,core_area_um2,70392.8
pru,die_area_um2,71599
pru,excepted_endpoints,340
pru,exceptions,9
pru,hold_slack_ns,0.006861
pru,max_delays_ns,11
pru,period_ns,1
pru,power_mw,144.485
pru,setup_slack_ns,0.003825
pru,synth_cells,82246
pru,timed_endpoints,88111
pru,wire_length_um,1.23843e+06
pru_eco,bench_cycles,7033
pru_eco,bench_hit_latency_cycles,6
pru_eco,bench_throughput_gbps,64
pru_eco,cell_area_um2,15870
pru_eco,core_area_um2,70392.8
pru_eco,die_area_um2,71599
pru_eco,eco_instances,137
pru_eco,excepted_endpoints,340
pru_eco,exceptions,9
pru_eco,hold_slack_ns,0.006922
pru_eco,max_delays_ns,11
pru_eco,period_ns,1
pru_eco,power_mw,144.522
pru_eco,setup_slack_ns,0.00523
pru_eco,synth_cells,83472
pru_eco,timed_endpoints,88111
pru_eco,wire_length_um,1.24059e+06
