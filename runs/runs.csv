run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
tmr_part_synth_first,tmr_part,synthesis,,,,,,4605,37974
tmr_part_synth_six_tenants,tmr_part,synthesis,,,,,,3902,32188
tmr_top_synth_first,tmr_top,synthesis,,,,,,6006,49153
tmr_top_place_first,tmr_top,global placement,,,,0.247,,,49153
tmr_part_place_scan_enable,tmr_part,legalization failed,-173.7,-128827.1,,,,5005,36110
tmr_part_place_outline_142,tmr_part,detailed placement,4.7,0.0,-0.2,0,,4039,28924
tmr_part_place_outline_135,tmr_part,detailed placement,-1.0,-1.5,-0.2,0,,4042,28952
tmr_part_place,tmr_part,detailed placement,37.8,0.0,-0.3,0,,4003,28546
tmr_top_synth_sized,tmr_top,synthesis,,,,,,5516,45420
tmr_top_place_scan_enable,tmr_top,global placement,-1982.4,-3779688.3,-0.4,,,5850,44274
tmr_top_place_unfenced,tmr_top,detailed placement,14.0,0.0,4.3,,,5990,44761
tmr_top_route_unfenced,tmr_top,global route,-243.5,-4367.1,4.8,0,,5990,44761
tmr_top_place_fifo_spine,tmr_top,detailed placement,-109.1,-405.1,-4.5,,,5841,44022
tmr_top_place,tmr_top,detailed placement,25.5,0.0,-10.1,,,5834,44428
tmr_top_route_estimate,tmr_top,global route,-27.0,-58.3,-8.6,0,,5834,44428
tmr_part_pins_m4,tmr_part,detailed placement,35.8,0.0,-0.3,0,,3940,27867
tmr_part_cts,tmr_part,clock tree,4.9,0.0,7.5,,,4392,32998
tmr_part_global_route,tmr_part,global route,-8.0,-31.3,-4.1,0,,4410,33235
tmr_part_route,tmr_part,detailed route,3.3,0.0,-2.3,0,3,4410,33235
tmr_part_eco,tmr_part,final,12.8,0.0,5.1,0,3,4410,33235
tmr_top_cts_placed_views,tmr_top,clock tree,-133.9,-4512.1,7.3,,,6065,46904
tmr_top_place_routed_views,tmr_top,detailed placement,-321.3,-321.3,-19.5,,,5850,44144
tmr_top_cts,tmr_top,clock tree,20.8,0.0,9.4,,,5992,45551
tmr_part_grid_2p7,tmr_part,sign-off layout checks,8.4,0.0,5.6,0,3,4408,33206
tmr_part_signoff_2p7,tmr_part,sign-off,2.5,0.0,0.6,0,3,4408,33206
tmr_top_route_reset_chain,tmr_top,global route,-193.8,-18787.5,-6.4,0,,5992,45551
tmr_top_route_first_views,tmr_top,global route,5.5,0.0,8.7,0,,6070,45892
tmr_top_place_final_views,tmr_top,detailed placement,40.5,0.0,-14.2,,,5842,44526
tmr_top_cts_final_views,tmr_top,clock tree,14.9,0.0,6.8,,,5989,46021
tmr_top_global_route,tmr_top,global route,12.2,0.0,10.0,0,,6008,46178
tmr_top_route,tmr_top,detailed route,-10.1,,-28.7,0,0,6008,46178
tmr_top_eco_swaps,tmr_top,final,9.0,0.0,-24.9,0,0,6008,46178
tmr_top_eco_repair,tmr_top,ECO detailed route stopped,,,,,2853,,
tmr_part_grid_1p35,tmr_part,global route (stopped),,,,overflow,,4343,32883
tmr_part_grid_wide,tmr_part,final,13.9,0.0,7.8,0,0,4380,33362
tmr_part_grid_wide_signoff,tmr_part,sign-off --only,3.0,0.0,7.4,0,0,4380,33362
tmr_part_signoff_wide,tmr_part,sign-off,3.0,0.0,7.4,0,0,4380,33362
tmr_top_signoff_second,tmr_top,sign-off,9.0,0.0,-19.0,0,0,6008,46178
tmr_top_cts_branches,tmr_top,clock tree,-11.4,-11.4,9.0,,,5952,44724
tmr_top_global_route_legs,tmr_top,global route,0.9,0.0,16.3,0,,6290,47598
tmr_top_global_route_slew,tmr_top,global route,-0.1,-0.1,16.3,0,,6293,47607
tmr_top_route_branches,tmr_top,detailed route,-36.7,,12.8,0,0,6293,47607
tmr_top_eco_clone,tmr_top,final,-62.8,-639.9,12.8,0,0,6295,47614
tmr_top_eco_sizing,tmr_top,final,-1.3,-1.3,12.8,0,0,6294,47611
tmr_part_signoff_feed,tmr_part,sign-off,3.0,0.0,7.4,0,0,4380,33362
tmr_top_signoff_third,tmr_top,sign-off,-1.3,-1.3,12.8,0,0,6294,47611
tmr_top_global_route_m2_closed,tmr_top,global route,-7.9,-7.9,18.5,0,,6282,47575
tmr_top_global_route_spine_band,tmr_top,global route,-0.7,-0.7,15.8,0,,6276,47563
tmr_top_global_route_spine_chains,tmr_top,global route,-0.5,-0.5,15.4,0,,6284,47604
tmr_top_trial_eco_rounds,tmr_top,final,5.0,0.0,7.7,0,0,6285,47606
tmr_part_fourth_reset_588,tmr_part,final,-4.0,-10.1,11.3,0,0,4372,33253
tmr_part_signoff_fourth,tmr_part,sign-off,11.4,0.0,3.8,0,0,4364,33209
tmr_top_fourth_eco_round_1,tmr_top,final,-16.6,-16.6,8.5,0,0,6279,47584
tmr_top_signoff_fourth,tmr_top,sign-off,-17.2,-17.2,8.5,0,0,6279,47584
tmr_part_global_route_reset_tree,tmr_part,global route,10.3,0.0,9.8,0,,4366,33297
tmr_part_signoff_clean,tmr_part,sign-off,14.7,0.0,10.6,0,0,4366,33297
tmr_top_global_route_clean,tmr_top,global route,1.9,0.0,16.9,0,,6284,47681
tmr_top_signoff_clean,tmr_top,sign-off,6.1,0.0,4.4,0,0,6284,47681
tmr_top_global_route_single_thread,tmr_top,global route,1.9,0.0,16.9,0,,6284,47681
tmr_top_signoff_sixth,tmr_top,sign-off,8.1,0.0,3.8,0,0,6285,47686
tmr_part_route_repaired_rtl,tmr_part,global route,8.3,0.0,9.8,,,4389,32904
tmr_top_route_repaired_rtl,tmr_top,global route,-1.8,-1.8,17.9,,,6257,47778
tmr_top_signoff_repaired_first,tmr_top,sign-off,5.3,0.0,-19.2,0,0,6260,47752
tmr_top_route_defer_narrow_strip,tmr_top,global route,-2523.3,-152902.4,16.4,39,,6280,48048
tmr_top_route_defer_wide_strip,tmr_top,global route,7.7,0.0,11.1,0,,6257,47970
tmr_top_signoff_defer_wide_strip,tmr_top,sign-off,5.6,0.0,10.5,0,0,6257,47970
tmr_top_route_cut_write,tmr_top,global route,12.7,0.0,14.2,0,,6286,48982
tmr_top_signoff_cut_write_first,tmr_top,sign-off,5.9,0.0,9.8,0,0,6286,48989
tmr_top_signoff_cut_write,tmr_top,sign-off,5.9,0.0,15.3,0,0,6286,48991
