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
