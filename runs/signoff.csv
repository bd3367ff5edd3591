name,figure,value
weaverbird,bench_bist_cycles,5140
weaverbird,bench_drain_cycles_per_byte,2
weaverbird,bench_servo_latency_cycles,15.27
weaverbird,cell_area_um2,623070
weaverbird,core_area_um2,2.01534e+06
weaverbird,core_power_mw,31.5749
weaverbird,die_area_um2,4.67424e+06
weaverbird,excepted_endpoints,7021
weaverbird,exceptions,22
weaverbird,hold_slack_ns,0.127743
weaverbird,max_delays_ns,18.5605
weaverbird,period_ns,6.0605
weaverbird,power_mw,55.4116
weaverbird,setup_slack_ns,0.399151
weaverbird,synth_cells,27751
weaverbird,timed_endpoints,53948
weaverbird,wire_length_um,1.92467e+06
weaverbird-137,bench_bist_cycles,5140
weaverbird-137,bench_drain_cycles_per_byte,2
weaverbird-137,bench_servo_latency_cycles,16.92
weaverbird-137,cell_area_um2,623070
weaverbird-137,core_area_um2,2.01534e+06
weaverbird-137,core_power_mw,28.2941
weaverbird-137,die_area_um2,4.67424e+06
weaverbird-137,excepted_endpoints,7021
weaverbird-137,exceptions,22
weaverbird-137,hold_slack_ns,0.127743
weaverbird-137,max_delays_ns,19.7725
weaverbird-137,period_ns,7.2725
weaverbird-137,power_mw,48.8205
weaverbird-137,setup_slack_ns,1.51882
weaverbird-137,synth_cells,27751
weaverbird-137,timed_endpoints,53948
weaverbird-137,wire_length_um,1.92467e+06
