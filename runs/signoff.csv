name,figure,value
acu,bench_fail_latency_cycles,10
acu,bench_frame_cycles,4
acu,cell_area_um2,658099
acu,core_area_um2,5.49675e+06
acu,die_area_um2,5.65739e+06
acu,excepted_endpoints,16750
acu,exceptions,20
acu,hold_slack_ns,0.014523
acu,max_delays_ns,73.333
acu,period_ns,13.333
acu,power_mw,103.112
acu,setup_slack_ns,0.325537
acu,synth_cells,47788
acu,timed_endpoints,54436
acu,wire_length_um,5.63179e+06
