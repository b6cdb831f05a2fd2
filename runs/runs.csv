level,stage,run,commit,WNS,TNS,hold,overflow,DRC count,area
hpt_top,synth,top_synth_1,0685f5f,-9.8,-9.8,,,,2711.7
hpt_top,place_global,top_place_1,0685f5f,-94.9,-108.2,6.7,0.094,,3419.6
hpt_top,place_detail,top_place_1,0685f5f,14.5,0.0,6.6,,,3439.5
hpt_top,place_global,top_place_2,0882315,27.1,0.0,19.3,0.094,,3479.9
hpt_top,place_detail,top_place_2,0882315,29.5,0.0,23.7,,,3500.3
hpt_top,place_global,top_place_3,c8390da,4.2,0.0,10.8,0.095,,3499.8
hpt_top,place_detail,top_place_3,c8390da,30.7,0.0,10.8,,,3627.5
hpt_bank,synth,bank_synth_1,d908540,-22.1,-96.2,,,,3324.5
hpt_bank,place_global,bank_place_1,d908540,107.7,0.0,,0.099,,3783.9
hpt_bank,place_repair,bank_place_1,d908540,57.8,0.0,,,,
hpt_bank,place_detail,bank_place_1,d908540,42.8,0.0,36.7,,,3822.4
hpt_bank,cts_repair,bank_route_1,571ae13,51.2,0.0,10.0,,,3959.8
hpt_bank,global_route,bank_route_1,571ae13,47.8,0.0,10.9,0,,3990.5
hpt_bank,detail_route,bank_route_1,571ae13,54.3,0.0,11.6,,0,3990.5
hpt_bank,signoff,bank_route_1,571ae13,64.7,0.0,11.4,,0,3952.5
hpt_bank,cts_repair,bank_route_2,ec980e6,39.4,0.0,10.0,,,3941.1
hpt_bank,global_route,bank_route_2,ec980e6,39.0,0.0,11.2,0,,3972.4
hpt_bank,detail_route,bank_route_2,ec980e6,52.9,0.0,11.5,,0,3972.4
hpt_bank,signoff,bank_route_2,ec980e6,56.5,0.0,11.7,,0,3934.4
hpt_top,global_route,top_route_1,1b43415,,,,6815,,
hpt_top,global_route,top_route_1b,e099fa3,44.4,0.0,8.6,9,,3598.6
hpt_top,detail_route,top_route_2,e099fa3,75.1,0.0,7.4,,1626,3598.6
hpt_top,detail_route,top_route_2b,2d98e72,71.8,0.0,3.1,,0,3598.6
hpt_top,final,top_route_2c,24af032,29.6,0.0,7.8,9,0,3570.4
hpt_top,clock_tree,top_route_3,9194d8b,42.4,0.0,10.0,,,3598.7
hpt_top,global_route,top_route_3,9194d8b,30.7,0.0,8.0,6,,3624.4
hpt_top,final,top_route_3,9194d8b,61.4,0.0,6.6,6,0,3623.5
hpt_top,signoff,top_signoff_1,24af032,47.8,0.0,7.7,,30894,3502.9
hpt_top,signoff,top_signoff_2,0c41c99,78.8,0.0,6.2,6,0,3555.9
hpt_top,signoff,closure_attempt_2,8b85cbf,77.4,0.0,6.7,,0,3590.6
hpt_bank,global_route,closure_1,36d88db,60.8,0.0,10.9,1,,3972.6
hpt_bank,signoff,closure_1,36d88db,76.2,0.0,11.5,,0,3934.6
hpt_top,global_route,closure_1,36d88db,27.7,0.0,8.0,5,,3585.8
hpt_top,final,closure_1,36d88db,62.2,0.0,1.6,5,0,
hpt_top,signoff,closure_1,36d88db,81.7,0.0,7.5,,0,3518.2
hpt_bank,signoff,release_1,cf30f89,76.2,0.0,11.5,,0,3934.6
hpt_top,signoff,release_1,cf30f89,81.7,0.0,7.5,,0,3518.2
hpt_top_eco1,signoff,release_2,86093f7,81.7,0.0,7.5,,18,3518.2
hpt_bank_eco1,eco,release_3,5d9a9f4,68.0,0.0,11.9,,0,3976.4
hpt_bank,signoff,release_3,5d9a9f4,76.2,0.0,11.5,,0,3934.6
hpt_top,signoff,release_3,5d9a9f4,81.7,0.0,7.5,,0,3518.2
hpt_bank_eco1,signoff,release_3,5d9a9f4,76.2,0.0,11.5,,0,3938.4
hpt_top_eco1,signoff,release_3,5d9a9f4,81.7,0.0,7.5,,0,3518.2
hpt_top_eco1,eco,release_3,5d9a9f4,62.2,0.0,1.3,,0,
hpt_bank_spares,global_route,spares_1,9115106,52.2,0.0,11.2,3,,4097.0
hpt_bank_spares,final,spares_1,9115106,64.5,0.0,10.6,3,0,
hpt_bank_spares,signoff,spares_1,9115106,67.6,0.0,9.9,,0,4059.0
hpt_top_spares,global_route,spares_1,9115106,43.2,0.0,8.1,14,,3691.9
hpt_top_spares,final,spares_1,9115106,69.9,0.0,7.3,14,0,
hpt_top_spares,signoff,spares_1,9115106,70.3,0.0,7.1,,0,3624.1
hpt_bank,signoff,release_4,e45140b,76.2,0.0,11.5,,0,3934.6
hpt_top,signoff,release_4,e45140b,81.7,0.0,7.5,,0,3518.2
hpt_bank_eco1,signoff,release_4,e45140b,76.2,0.0,11.5,,0,3938.4
hpt_top_eco1,signoff,release_4,e45140b,81.7,0.0,7.5,,0,3518.2
hpt_bank_spares,signoff,release_4,e45140b,67.6,0.0,9.9,,0,4059.0
hpt_top_spares,signoff,release_4,e45140b,70.3,0.0,7.1,,0,3624.1
hpt_bank_eco2,eco,eco2_1,f8e3760,61.7,0.0,9.9,,0,4059.0
hpt_top_eco2,eco,eco2_1,f8e3760,70.3,0.0,7.1,,0,3624.1
hpt_bank,signoff,release_5,e2fea4c,76.2,0.0,11.5,,0,3934.6
hpt_top,signoff,release_5,e2fea4c,81.7,0.0,7.5,,0,3518.2
hpt_bank_eco1,signoff,release_5,e2fea4c,76.2,0.0,11.5,,0,3938.4
hpt_top_eco1,signoff,release_5,e2fea4c,81.7,0.0,7.5,,0,3518.2
hpt_bank_spares,signoff,release_5,e2fea4c,67.6,0.0,9.9,,0,4059.0
hpt_top_spares,signoff,release_5,e2fea4c,70.3,0.0,7.1,,0,3624.1
hpt_bank_eco2,signoff,release_5,e2fea4c,61.7,0.0,9.9,,0,4059.0
hpt_top_eco2,signoff,release_5,e2fea4c,70.3,0.0,7.1,,0,3624.1
hpt_bank_eco2,mutants_before,bench_1,f4c59be,,,,,,
hpt_top_eco2,mutants_before,bench_1,f4c59be,,,,,,
hpt_bank_eco2,mutants_after,bench_1,7702eb7,,,,,,
hpt_top_eco2,mutants_after,bench_1,7702eb7,,,,,,
hpt_bank_eco2,mutants_held_out,bench_1,7702eb7,,,,,,
hpt_top_eco2,mutants_held_out,bench_1,7702eb7,,,,,,
hpt_bank,signoff,release_6,016b55e,76.2,0.0,11.5,,0,3934.6
hpt_top,signoff,release_6,016b55e,81.7,0.0,7.5,,0,3518.2
hpt_bank_eco1,signoff,release_6,016b55e,76.2,0.0,11.5,,0,3938.4
hpt_top_eco1,signoff,release_6,016b55e,81.7,0.0,7.5,,0,3518.2
hpt_bank_spares,signoff,release_6,016b55e,67.6,0.0,9.9,,0,4059.0
hpt_top_spares,signoff,release_6,016b55e,70.3,0.0,7.1,,0,3624.1
hpt_bank_eco2,signoff,release_6,016b55e,61.7,0.0,9.9,,0,4059.0
hpt_top_eco2,signoff,release_6,016b55e,70.3,0.0,7.1,,0,3624.1
hpt_bank_1ghz,place_detail,grade_1,88b6f9f,42.4,0.0,43.5,,,3883.5
hpt_bank_1ghz,global_route,grade_1,88b6f9f,20.7,0.0,11.9,2,,4066.6
hpt_bank_1ghz,final,grade_1,88b6f9f,28.0,0.0,12.5,2,0,
hpt_bank_1ghz,signoff,grade_1,19164b3,33.4,0.0,11.8,,0,4028.6
hpt_top_1ghz,place_detail,grade_1,88b6f9f,40.1,0.0,23.8,,,3502.4
hpt_top_1ghz,global_route,grade_1,88b6f9f,34.8,0.0,8.1,18,,3785.5
hpt_top_1ghz,final,grade_1,88b6f9f,46.2,0.0,6.4,18,0,
hpt_top_1ghz,signoff,grade_1,19164b3,57.4,0.0,7.3,,0,3717.9
hpt_bank_eco2,timing_1ghz,grade_timing_1,ebfbfae,-49.3,-1309.5,9.9,,,
hpt_top_eco2,timing_1ghz,grade_timing_1,ebfbfae,-40.7,-52.9,7.1,,,
hpt_bank,signoff,release_7,d782218,76.2,0.0,11.5,,0,3934.6
hpt_top,signoff,release_7,d782218,81.7,0.0,7.5,,0,3518.2
hpt_bank_eco1,signoff,release_7,d782218,76.2,0.0,11.5,,0,3938.4
hpt_top_eco1,signoff,release_7,d782218,81.7,0.0,7.5,,0,3518.2
hpt_bank_spares,signoff,release_7,d782218,67.6,0.0,9.9,,0,4059.0
hpt_top_spares,signoff,release_7,d782218,70.3,0.0,7.1,,0,3624.1
hpt_bank_eco2,signoff,release_7,d782218,61.7,0.0,9.9,,0,4059.0
hpt_top_eco2,signoff,release_7,d782218,70.3,0.0,7.1,,0,3624.1
hpt_bank_1ghz,signoff,release_7,d782218,33.4,0.0,11.8,,0,4028.6
hpt_top_1ghz,signoff,release_7,d782218,57.4,0.0,7.3,,0,3717.9
hpt_top_eco3,place_detail,eco3_1,2a8121a,18.3,0.0,23.9,,,3487.0
hpt_top_eco3,global_route,eco3_1,2a8121a,31.0,0.0,8.0,14,,3767.4
hpt_top_eco3,final,eco3_1,2a8121a,42.9,0.0,5.7,14,0,
hpt_top_eco3,signoff,eco3_1,4f82274,111.4,0.0,8.7,,0,3700.3
hpt_top_1ghz_eco3,place_detail,eco3_1,2a8121a,22.1,0.0,23.3,,,3505.0
hpt_top_1ghz_eco3,global_route,eco3_1,2a8121a,19.0,0.0,8.2,13,,3730.5
hpt_top_1ghz_eco3,final,eco3_1,2a8121a,50.3,0.0,4.7,13,0,
hpt_top_1ghz_eco3,signoff,eco3_1,4f82274,84.9,0.0,7.3,,0,3662.6
hpt_bank_eco2,signoff,release_8,9dcd611,61.7,0.0,9.9,,0,4059.0
hpt_top_eco3,signoff,release_8,9dcd611,111.4,0.0,8.7,,0,3700.3
hpt_bank_1ghz,signoff,release_8,9dcd611,33.4,0.0,11.8,,0,4028.6
hpt_top_1ghz_eco3,signoff,release_8,9dcd611,84.9,0.0,7.3,,0,3662.6
