name,figure,value
pru,bench_cycles,7033
pru,bench_hit_latency_cycles,6
pru,bench_throughput_gbps,64
pru,cell_area_um2,15324.9
pru,core_area_um2,72395.5
pru,die_area_um2,73926
pru,excepted_endpoints,340
pru,exceptions,9
pru,hold_slack_ns,-0.002483
pru,max_delays_ns,11
pru,period_ns,1
pru,power_mw,143.806
pru,setup_slack_ns,-0.051715
pru,synth_cells,79699
pru,timed_endpoints,86919
pru,wire_length_um,1.25729e+06
