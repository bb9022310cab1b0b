name,figure,value
pru,bench_cycles,7033
pru,bench_hit_latency_cycles,6
pru,bench_throughput_gbps,64
pru,cell_area_um2,15887.8
pru,core_area_um2,70392.8
pru,die_area_um2,71599
pru,excepted_endpoints,340
pru,exceptions,9
pru,hold_slack_ns,0.00368
pru,max_delays_ns,11
pru,period_ns,1
pru,power_mw,147.337
pru,setup_slack_ns,0.009572
pru,synth_cells,82318
pru,timed_endpoints,88147
pru,wire_length_um,1.22116e+06
