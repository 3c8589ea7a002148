name,figure,value
tmr_part,bench_arm_latency_max,9
tmr_part,bench_cycles_per_command,2
tmr_part,bench_cycles_per_event,2
tmr_part,bench_expiry_latency_max,13
tmr_part,cell_area_um2,4410.17
tmr_part,core_area_um2,14183.4
tmr_part,die_area_um2,14422.7
tmr_part,excepted_endpoints,0
tmr_part,exceptions,2
tmr_part,hold_slack_ns,0.003071
tmr_part,period_ns,1.176
tmr_part,power_mw,41.1092
tmr_part,setup_slack_ns,0.007052
tmr_part,synth_cells,32421
tmr_part,timed_endpoints,20308
tmr_part,wire_length_um,184108
