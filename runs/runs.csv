run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
tmr_part_synth_first,tmr_part,synthesis,,,,,,4605,37974
tmr_part_synth_six_tenants,tmr_part,synthesis,,,,,,3902,32188
tmr_top_synth_first,tmr_top,synthesis,,,,,,6006,49153
tmr_top_place_first,tmr_top,global placement,,,,0.247,,,49153
tmr_part_place_scan_enable,tmr_part,legalization failed,-173.7,-128827.1,,,,5005,36110
tmr_part_place_outline_142,tmr_part,detailed placement,4.7,0.0,-0.2,0,,4039,28924
tmr_part_place_outline_135,tmr_part,detailed placement,-1.0,-1.5,-0.2,0,,4042,28952
tmr_part_place,tmr_part,detailed placement,37.8,0.0,-0.3,0,,4003,28546
