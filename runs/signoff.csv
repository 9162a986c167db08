name,figure,value
zrop,bench_hit_latency_cycles,8
zrop,bench_hit_throughput_pct,100
zrop,cell_area_um2,10938.1
zrop,core_area_um2,46570.4
zrop,die_area_um2,48505.2
zrop,excepted_endpoints,7730
zrop,exceptions,9
zrop,hold_slack_ns,0.004392
zrop,max_delays_ns,31.4
zrop,period_ns,1
zrop,power_mw,119.918
zrop,setup_slack_ns,0.104734
zrop,synth_cells,57928
zrop,timed_endpoints,74661
zrop,wire_length_um,798643
zrop_1100,bench_hit_latency_cycles,8
zrop_1100,bench_hit_throughput_pct,100
zrop_1100,cell_area_um2,11242.5
zrop_1100,core_area_um2,46570.4
zrop_1100,die_area_um2,48505.2
zrop_1100,excepted_endpoints,7738
zrop_1100,exceptions,9
zrop_1100,hold_slack_ns,0.004827
zrop_1100,max_delays_ns,31.0872
zrop_1100,period_ns,0.908
zrop_1100,power_mw,132.642
zrop_1100,setup_slack_ns,0.063436
zrop_1100,synth_cells,58414
zrop_1100,timed_endpoints,74661
zrop_1100,wire_length_um,802745
zrop_1100_eco2,bench_hit_latency_cycles,8
zrop_1100_eco2,bench_hit_throughput_pct,100
zrop_1100_eco2,cell_area_um2,11051.9
zrop_1100_eco2,core_area_um2,46570.4
zrop_1100_eco2,die_area_um2,48505.2
zrop_1100_eco2,excepted_endpoints,7738
zrop_1100_eco2,exceptions,9
zrop_1100_eco2,hold_slack_ns,0.007449
zrop_1100_eco2,max_delays_ns,31.0872
zrop_1100_eco2,period_ns,0.908
zrop_1100_eco2,power_mw,131.814
zrop_1100_eco2,setup_slack_ns,0.032753
zrop_1100_eco2,synth_cells,59122
zrop_1100_eco2,timed_endpoints,74613
zrop_1100_eco2,wire_length_um,798213
zrop_compact,bench_hit_latency_cycles,8
zrop_compact,bench_hit_throughput_pct,100
zrop_compact,cell_area_um2,11092.7
zrop_compact,core_area_um2,40327.6
zrop_compact,die_area_um2,42129.4
zrop_compact,excepted_endpoints,7738
zrop_compact,exceptions,9
zrop_compact,hold_slack_ns,0.003003
zrop_compact,max_delays_ns,31.4
zrop_compact,period_ns,1
zrop_compact,power_mw,119.86
zrop_compact,setup_slack_ns,0.119994
zrop_compact,synth_cells,59410
zrop_compact,timed_endpoints,74613
zrop_compact,wire_length_um,791894
zrop_eco1,bench_hit_latency_cycles,8
zrop_eco1,bench_hit_throughput_pct,100
zrop_eco1,cell_area_um2,10940.4
zrop_eco1,core_area_um2,46570.4
zrop_eco1,die_area_um2,48505.2
zrop_eco1,excepted_endpoints,7738
zrop_eco1,exceptions,9
zrop_eco1,hold_slack_ns,0.004849
zrop_eco1,max_delays_ns,31.4
zrop_eco1,period_ns,1
zrop_eco1,power_mw,119.919
zrop_eco1,setup_slack_ns,0.070707
zrop_eco1,synth_cells,58190
zrop_eco1,timed_endpoints,74661
zrop_eco1,wire_length_um,799507
zrop_eco2,bench_hit_latency_cycles,8
zrop_eco2,bench_hit_throughput_pct,100
zrop_eco2,cell_area_um2,11063.8
zrop_eco2,core_area_um2,46570.4
zrop_eco2,die_area_um2,48505.2
zrop_eco2,excepted_endpoints,7738
zrop_eco2,exceptions,9
zrop_eco2,hold_slack_ns,0.004638
zrop_eco2,max_delays_ns,31.4
zrop_eco2,period_ns,1
zrop_eco2,power_mw,119.623
zrop_eco2,setup_slack_ns,0.116703
zrop_eco2,synth_cells,59410
zrop_eco2,timed_endpoints,74613
zrop_eco2,wire_length_um,802393
