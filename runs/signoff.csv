name,figure,value
weaverbird,bench_bist_cycles,5140
weaverbird,bench_drain_cycles_per_byte,2
weaverbird,bench_servo_latency_cycles,15.27
weaverbird,cell_area_um2,614733
weaverbird,core_area_um2,2.01534e+06
weaverbird,core_power_mw,31.1143
weaverbird,die_area_um2,4.67424e+06
weaverbird,excepted_endpoints,6827
weaverbird,exceptions,22
weaverbird,hold_slack_ns,0.127151
weaverbird,max_delays_ns,18.5605
weaverbird,period_ns,6.0605
weaverbird,power_mw,54.9524
weaverbird,setup_slack_ns,0.227127
weaverbird,synth_cells,27008
weaverbird,timed_endpoints,53486
weaverbird,wire_length_um,1.98617e+06
weaverbird-eco,bench_bist_cycles,5140
weaverbird-eco,bench_drain_cycles_per_byte,2
weaverbird-eco,bench_servo_latency_cycles,16.92
weaverbird-eco,cell_area_um2,582203
weaverbird-eco,core_area_um2,2.01534e+06
weaverbird-eco,core_power_mw,27.001
weaverbird-eco,die_area_um2,4.67424e+06
weaverbird-eco,excepted_endpoints,6827
weaverbird-eco,exceptions,20
weaverbird-eco,hold_slack_ns,0.087442
weaverbird-eco,max_delays_ns,7.2727
weaverbird-eco,period_ns,7.2727
weaverbird-eco,power_mw,47.5246
weaverbird-eco,setup_slack_ns,0.0522
weaverbird-eco,synth_cells,26684
weaverbird-eco,timed_endpoints,53478
weaverbird-eco,wire_length_um,1.81766e+06
