run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
tmr_part_synth_first,tmr_part,synthesis,,,,,,4605,37974
tmr_part_synth_six_tenants,tmr_part,synthesis,,,,,,3902,32188
tmr_top_synth_first,tmr_top,synthesis,,,,,,6006,49153
tmr_top_place_first,tmr_top,global placement,,,,0.247,,,49153
