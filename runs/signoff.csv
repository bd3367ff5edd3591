name,figure,value
weaverbird,bench_bist_cycles,5140
weaverbird,bench_drain_cycles_per_byte,2
weaverbird,bench_servo_latency_cycles,15.27
weaverbird,cell_area_um2,623522
weaverbird,core_area_um2,2.01534e+06
weaverbird,core_power_mw,31.4864
weaverbird,die_area_um2,4.67424e+06
weaverbird,excepted_endpoints,6941
weaverbird,exceptions,22
weaverbird,hold_slack_ns,0.127878
weaverbird,max_delays_ns,18.5605
weaverbird,period_ns,6.0605
weaverbird,power_mw,55.3252
weaverbird,setup_slack_ns,0.152636
weaverbird,synth_cells,27755
weaverbird,timed_endpoints,53992
weaverbird,wire_length_um,1.95824e+06
weaverbird-137,bench_bist_cycles,5140
weaverbird-137,bench_drain_cycles_per_byte,2
weaverbird-137,bench_servo_latency_cycles,16.92
weaverbird-137,cell_area_um2,623522
weaverbird-137,core_area_um2,2.01534e+06
weaverbird-137,core_power_mw,28.2221
weaverbird-137,die_area_um2,4.67424e+06
weaverbird-137,excepted_endpoints,6941
weaverbird-137,exceptions,22
weaverbird-137,hold_slack_ns,0.127878
weaverbird-137,max_delays_ns,19.7725
weaverbird-137,period_ns,7.2725
weaverbird-137,power_mw,48.7506
weaverbird-137,setup_slack_ns,1.06325
weaverbird-137,synth_cells,27755
weaverbird-137,timed_endpoints,53992
weaverbird-137,wire_length_um,1.95824e+06
