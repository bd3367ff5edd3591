name,figure,value
weaverbird,bench_bist_cycles,5140
weaverbird,bench_drain_cycles_per_byte,2
weaverbird,bench_servo_latency_cycles,16.92
weaverbird,cell_area_um2,568461
weaverbird,core_area_um2,2.01534e+06
weaverbird,core_power_mw,25.9018
weaverbird,die_area_um2,4.67424e+06
weaverbird,excepted_endpoints,6818
weaverbird,exceptions,20
weaverbird,hold_slack_ns,0.089967
weaverbird,max_delays_ns,7.2727
weaverbird,period_ns,7.2727
weaverbird,power_mw,46.4257
weaverbird,setup_slack_ns,0.049443
weaverbird,synth_cells,26693
weaverbird,timed_endpoints,53465
weaverbird,wire_length_um,1.79489e+06
