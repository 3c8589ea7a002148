name,figure,value
tmr_part,bench_arm_latency_max,9
tmr_part,bench_cycles_per_command,2
tmr_part,bench_cycles_per_event,2
tmr_part,bench_expiry_latency_max,13
tmr_part,cell_area_um2,4389.25
tmr_part,core_area_um2,14183.4
tmr_part,die_area_um2,14422.7
tmr_part,excepted_endpoints,0
tmr_part,exceptions,2
tmr_part,hold_slack_ns,0.007621
tmr_part,period_ns,1.176
tmr_part,power_mw,41.1464
tmr_part,setup_slack_ns,0.007131
tmr_part,synth_cells,31843
tmr_part,timed_endpoints,20328
tmr_part,wire_length_um,184019
tmr_top,bench_arm_latency_max,9
tmr_top,bench_cycles_per_command,2
tmr_top,bench_cycles_per_event,2
tmr_top,bench_expiry_latency_max,13
tmr_top,cell_area_um2,6286.4
tmr_top,core_area_um2,86663.5
tmr_top,die_area_um2,87981
tmr_top,excepted_endpoints,4224
tmr_top,exceptions,15
tmr_top,hold_slack_ns,0.015263
tmr_top,max_delays_ns,13.176
tmr_top,period_ns,1.176
tmr_top,power_mw,187.524
tmr_top,setup_slack_ns,0.005873
tmr_top,synth_cells,45253
tmr_top,timed_endpoints,21912
tmr_top,wire_length_um,394210
