run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells,record
slice_synth_lanes2,2026-12-25,cdd_slice,synthesis,,,,,,4742,,34494,first_synthesis.rst
slice_synth_lanes1,2026-12-25,cdd_slice,synthesis,,,,,,3604,,25883,first_synthesis.rst
top_synth,2026-12-25,cdd_top,synthesis,,,,,,3429,,26150,first_synthesis.rst
slice_place_114x147,2026-12-25,cdd_slice,detailed placement,49.6,0,-4.9,14 tiles (0.04%),,5192,34.5,33521,slice_outline.rst
slice_place_95x121,2026-12-25,cdd_slice,detailed placement,92.2,0,-10.0,14 tiles (0.04%),,5180,53.1,33450,slice_outline.rst
top_ir_early_m7_10.8,2026-12-25,cdd_top,floorplan,,,,,,,,,top_ir_early.rst
top_ir_early_m7_5.4,2026-12-25,cdd_top,floorplan,,,,,,,,,top_ir_early.rst
top_place_slice_3_place,2026-12-25,cdd_top,detailed placement,-4513.2,-715719,,141447 tiles (37.4%),,4070,13.5,29450,top_first_placement.rst
slice_place_rebuild,2026-12-25,cdd_slice,detailed placement,80.3,0,-9.2,14 tiles (0.04%),,5179,53.1,33441,top_placement.rst
slice_cts,2026-12-25,cdd_slice,clock tree,43.6,0,5.4,,,5874,60.2,41086,top_placement.rst
top_place_slice_4_cts,2026-12-25,cdd_top,detailed placement,-4385.8,-31696.7,,141418 tiles (37.4%),,3930,13.0,27917,top_placement.rst
slice_place_band43,2026-12-25,cdd_slice,detailed placement,77.3,0,-8.8,31 tiles (0.09%),,5183,53.1,33482,slice_ir.rst
slice_place_final,2026-12-25,cdd_slice,detailed placement,52.8,0,-7.2,13 tiles (0.04%),,5180,53.1,33445,top_placement.rst
slice_cts_final,2026-12-25,cdd_slice,clock tree,12.7,0,9.6,,,5863,60.1,40930,top_placement.rst
top_place_final,2026-12-25,cdd_top,detailed placement,-4247.9,-28342.7,,141414 tiles (37.4%),,3939,13.0,28246,top_placement.rst
slice_route_trial,2026-12-25,cdd_slice,detailed route,3.35 at global route,0,,0,0,,,,slice_route_trial.rst
top_place_scan_gate,2026-12-25,cdd_top,detailed placement,-31.3,-447.8,-16.0,,,3937,13.0,28241,top_placement.rst
top_synth_booth,2026-12-25,cdd_top,floorplan,-139.6,,,,,,,,flow_scan_enable.rst
top_place_rebuild,2026-12-25,cdd_top,detailed placement,-31.5,-425.5,-15.9,,,3938,13.0,28249,flow_scan_enable.rst
top_cts_htree,2026-12-25,cdd_top,clock tree,2.2,0,9.9,,,4268,14.1,30535,top_clock_tree.rst
slice_cts_scan_en,2026-12-25,cdd_slice,clock tree,,,,,,,,,flow_scan_enable.rst
slice_route,2026-12-25,cdd_slice,final,21.3,0,-1.4,0,0,7710,67.4,43029,slice_route.rst
top_cts_views,2026-12-25,cdd_top,clock tree,-21.0,-57.4,,,,,,,top_route.rst
top_grt_views,2026-12-25,cdd_top,global route,-34.6,-122.0,,0,,,,,top_route.rst
top_route,2026-12-25,cdd_top,final,-5.4,-9.5,-3.0,0,21,97236,79.1,42365,top_route.rst
slice_route2,2026-12-25,cdd_slice,final,32.6,0,5.7,0,0,7704,67,41921,slice_route.rst
top_cts_single_tree_trial,2026-12-25,cdd_top,clock tree,10.0,,5.4,,,,,,top_clock_tree.rst
top_cts_memory_pin_on_dummy_net,2026-12-25,cdd_top,clock tree,-7.3,,,,,,,,top_route.rst
top_route2,2026-12-25,cdd_top,final,7.7,0,-0.5,0,0,97256,79,,top_route.rst
slice_route3,2026-12-26,cdd_slice,final,63.0,0,3.5,0,0,7658,67,43277,slice_route.rst
top_route3,2026-12-26,cdd_top,final,19.4,0,0.7,0,0,97340,79,31652,top_route.rst
top_route4,2026-12-26,cdd_top,final,5.3,0,5.4,0,0,97450,79,,top_route.rst
slice1_synth,2026-12-26,cdd_slice,synthesis,,,,,,5311,,26178,one_lane.rst
top1_synth,2026-12-26,cdd_top,synthesis,,,,,,4030,,25972,one_lane.rst
slice1_place,2026-12-26,cdd_slice,global placement,,,,,,5740,54.4,,one_lane.rst
slice1_cts_pad_bufx2,2026-12-26,cdd_slice,clock tree,,,,,,,,,one_lane.rst
slice1_route,2026-12-26,cdd_slice,final,42.8,0,-1.8,0,0,,,,one_lane.rst
top1_place,2026-12-26,cdd_top,detailed placement,-69.7,-1894.6,-23.3,,,,,,one_lane.rst
top1_cts_columns,2026-12-26,cdd_top,clock tree (FLW-0952),,,,,,,,,one_lane.rst
top1_cts_pad,2026-12-26,cdd_top,clock tree (stopped),,,,,,,,,one_lane.rst
top1_grt_centre_est0104,2026-12-26,cdd_top,global route (EST-0104),1.2,0,,0,,,,,one_lane.rst
top1_grt_centre_crash,2026-12-26,cdd_top,global route (signal 11),,,,,,,,,one_lane.rst
top1_route,2026-12-26,cdd_top,final,8.2,0,-3.8,0,0,,,32472,one_lane.rst
release_slice,2026-12-26,cdd_slice,final,42.7,0,5.2,0,0,4691,70.6,32979,release_1_0.rst
release_top_grt,2026-12-26,cdd_top,global route,-8.2,-8.2,,0,,,,,release_1_0.rst
release_top,2026-12-26,cdd_top,final,9.7,0,7.3,0,0,4459,77.8,31864,release_1_0.rst
top_clock_trial1,2026-12-26,cdd_top,final (flow report),10.0,0,,0,0,,,,top_clock_balance.rst
top_clock_trial2,2026-12-26,cdd_top,final (flow report),12.5,0,,0,0,,,,top_clock_balance.rst
release2_slice,2026-12-26,cdd_slice,final,42.7,0,5.2,0,0,4691,70.6,32979,release_1_0.rst
release2_top,2026-12-26,cdd_top,final,12.5,0,7.4,0,0,4461,77.9,31958,release_1_0.rst
eco_trial,2026-12-27,cdd_top,ECO trial (final report),15.7,0,2.9,0,0,4482,77.9,32073,eco_trial.rst
rebuild_1_0_slice,2026-12-27,cdd_slice,final (identical to release2_slice),42.7,0,5.2,0,0,4691,70.6,32979,eco_1_1.rst
rebuild_1_0_top,2026-12-27,cdd_top,final (identical to release2_top),12.5,0,7.4,0,0,4461,77.9,31958,eco_1_1.rst
eco_1_1_f6a1f7f,2026-12-27,cdd_top,ECO detailed route (31 markers),,,,0,31,,,,eco_1_1.rst
eco_1_1_aec9bef,2026-12-27,cdd_top,ECO final (sign-off),-175.8,-340.5,6.4,0,0,4516,77.9,32446,eco_1_1.rst
r101_slice,2026-12-27,cdd_slice,final (as release2_slice),42.7,0,5.2,0,0,4691,70.6,32979,release_1_0_1.rst
r101_top_grt,2026-12-27,cdd_top,global route,-23.4,,,0,,,,,release_1_0_1.rst
r101_top_first,2026-12-27,cdd_top,final (sign-off),-0.7,-0.7,5.6,0,0,4606,78.0,33363,release_1_0_1.rst
r101_top_eco_neighbours,2026-12-27,cdd_top,ECO detailed route (DRT-1231),,,,,,,,,release_1_0_1.rst
r101_top_eco_padded,2026-12-27,cdd_top,ECO detailed route (DRT-1231),,,,,,,,,release_1_0_1.rst
r101_top_eco_own_nets,2026-12-27,cdd_top,ECO detailed route (DRT-1231),,,,,,,,,release_1_0_1.rst
r101_top,2026-12-27,cdd_top,final (sign-off),3.2,0,5.4,0,0,4606,78.0,33363,release_1_0_1.rst
r101_signoff_slice,2026-12-27,cdd_slice,final (sign-off; make signoff from a clean clone),42.7,0,5.2,0,0,4691,70.6,32979,release_1_0_1_signoff.rst
r101_signoff_top,2026-12-27,cdd_top,final (sign-off; make signoff from a clean clone),3.2,0,5.4,0,0,4606,78.0,33363,release_1_0_1_signoff.rst
