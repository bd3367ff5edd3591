name,figure,value
weaverbird,bench_bist_cycles,5140
weaverbird,bench_drain_cycles_per_byte,2
weaverbird,bench_servo_latency_cycles,16.92
weaverbird,cell_area_um2,610769
weaverbird,core_area_um2,2.01534e+06
weaverbird,die_area_um2,4.67424e+06
weaverbird,excepted_endpoints,6866
weaverbird,exceptions,20
weaverbird,hold_slack_ns,0.002426
weaverbird,max_delays_ns,7.2727
weaverbird,period_ns,7.2727
weaverbird,power_mw,65.5469
weaverbird,setup_slack_ns,0.211461
weaverbird,synth_cells,28557
weaverbird,timed_endpoints,53007
weaverbird,wire_length_um,1.8585e+06
weaverbird-eco,bench_bist_cycles,5140
weaverbird-eco,bench_drain_cycles_per_byte,2
weaverbird-eco,bench_servo_latency_cycles,16.92
weaverbird-eco,cell_area_um2,611157
weaverbird-eco,core_area_um2,2.01534e+06
weaverbird-eco,die_area_um2,4.67424e+06
weaverbird-eco,excepted_endpoints,6886
weaverbird-eco,exceptions,20
weaverbird-eco,hold_slack_ns,0.002426
weaverbird-eco,max_delays_ns,7.2727
weaverbird-eco,period_ns,7.2727
weaverbird-eco,power_mw,65.5806
weaverbird-eco,setup_slack_ns,0.211461
weaverbird-eco,synth_cells,28481
weaverbird-eco,timed_endpoints,53051
weaverbird-eco,wire_length_um,1.86149e+06
