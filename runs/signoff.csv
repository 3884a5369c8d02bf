name,figure,value
acu,bench_fail_latency_cycles,10
acu,bench_frame_cycles,4
acu,bench_xtrig_min_pulse_cycles,4
acu,cell_area_um2,694472
acu,core_area_um2,5.49675e+06
acu,die_area_um2,5.65739e+06
acu,excepted_endpoints,16732
acu,exceptions,20
acu,hold_slack_ns,0.066663
acu,max_delays_ns,73.333
acu,period_ns,13.333
acu,power_mw,77.1034
acu,setup_slack_ns,0.40195
acu,synth_cells,47285
acu,timed_endpoints,54664
acu,wire_length_um,5.72256e+06
acu_xtrig,bench_fail_latency_cycles,10
acu_xtrig,bench_frame_cycles,4
acu_xtrig,bench_xtrig_min_pulse_cycles,4
acu_xtrig,cell_area_um2,658099
acu_xtrig,core_area_um2,5.49675e+06
acu_xtrig,die_area_um2,5.65739e+06
acu_xtrig,excepted_endpoints,16766
acu_xtrig,exceptions,20
acu_xtrig,hold_slack_ns,0.013719
acu_xtrig,max_delays_ns,73.333
acu_xtrig,period_ns,13.333
acu_xtrig,power_mw,103.122
acu_xtrig,setup_slack_ns,0.325642
acu_xtrig,synth_cells,47833
acu_xtrig,timed_endpoints,54468
acu_xtrig,wire_length_um,5.63715e+06
