run,level,stage,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2
lane_place_1,jde_lane,3_place,-259.6,-102.39,-5009.2,0.0994,,5108
lane_place_2,jde_lane,3_place,-29.3,-2.05,-12.4,0.0991,,5524
lane_place_3,jde_lane,3_place,-65.7,-10.16,-16.6,0.0992,,5589
lane_place_4,jde_lane,3_place,-21.6,-1.60,-16.4,0.0992,,5537
ci_flow_1,jde_lane,3_3_place_gp,,,,0.0995,,5445
top_place_6,jde_top,3_place,-672.1,-221.0,-10.3,,,
lane_place_5a,jde_lane,3_place,-89.3,-19.41,-15.1,,,
lane_place_5,jde_lane,3_place,-6.7,-0.13,-16.2,,,
lane_place_6,jde_lane,3_place,-468.2,-1.00,-795.8,,,
lane_place_7,jde_lane,3_place,-5.1,-0.12,-16.2,,,
lane_cts_8,jde_lane,4_cts,-68.9,-2.95,5.8,,,
lane_cts_9,jde_lane,4_cts,-56.4,-0.17,5.8,,,
top_place_7,jde_top,3_place,-0.6,-0.00,-11.1,,,
top_cts_3,jde_top,4_cts,,,-242.1,,,
lane_final_10,jde_lane,6_final,-48.2,-4.15,-3.6,0,0,6576
top_place_8,jde_top,3_place,-15.8,-0.02,-51.9,,,
top_cts_5,jde_top,4_cts,-123.0,-1.37,2.3,,,
lane_eco_11,jde_lane,6_0_eco_repaired,8.7,0.00,16.0,,,
top_place_9,jde_top,3_place,-29.9,-0.04,-45.2,,,
top_cts_6,jde_top,4_cts,-138.0,-1.62,4.0,,,
top_grt_6,jde_top,5_1_grt,-114.4,-0.68,-45.4,0,,
top_final_6,jde_top,6_final,-273.3,-3.36,-54.9,0,,9933
lane_eco_11r,jde_lane,6_final,-86.6,-2.31,8.9,0,0,6762
top_place_8,jde_top,3_place,-5.2,-0.01,-46.4,,,
top_cts_8,jde_top,4_cts,-131.6,-3.45,-25.2,,,
top_grt_8,jde_top,5_1_grt,,,,195,,
top_run9_place,jde_top,3_place,-1.8,-0.00,-36.3,,,
top_run9_cts,jde_top,4_cts,-89.2,-1.69,8.3,,,
top_run9_grt,jde_top,5_1_grt,-197.9,-1.62,-0.6,0,,
top_run9_final,jde_top,6_final,-201.0,-4.50,-5.9,0,424,10419
top_run10_place,jde_top,3_place,-7.3,-0.01,-36.1,,,
top_run10_cts,jde_top,4_cts,-58.9,-0.96,-55.4,,,
top_run10_grt,jde_top,5_1_grt,-7.3,-0.01,15.0,0,,
top_run10_final,jde_top,6_final,-69.3,-1.99,-37.3,0,1,10588
lane_eco3_repaired,jde_lane,6_0_eco3_repaired,9.8,0.00,14.0,,,
lane_eco3,jde_lane,6_final,-24.7,-0.68,12.6,0,0,
lane_eco4,jde_lane,6_final,-21.1,-0.37,12.6,0,0,6778
top_eco10_repaired,jde_top,6_0_eco_repaired,-28.6,-0.23,12.0,,,
top_eco10_first,jde_top,6_0_eco_routed,-77.9,-1.51,4.9,0,0,
top_eco10_grt,jde_top,6_0_eco_grt_before,-26.2,-0.19,6.0,0,,
top_eco10_grt_repaired,jde_top,6_0_eco_grt_repaired,-19.9,-0.03,12.0,0,,
top_eco10,jde_top,6_0_eco_routed,-21.8,-0.12,5.9,0,0,10707
lane_eco5_repaired,jde_lane,6_0_eco5_repaired,10.2,0.0,14.0,,,
lane_eco5,jde_lane,6_0_eco_routed,-12.2,-0.03,4.9,,0,
top_eco2_repaired,jde_top,6_0_eco2_repaired,-10.8,-0.03,12.0,,,
top_eco2_grt,jde_top,6_0_eco_grt_before,-37.5,-0.27,10.6,0,,
top_eco2_grt_repaired,jde_top,6_0_eco_grt_repaired,-22.5,-0.03,12.0,,,
top_eco2,jde_top,6_0_eco_routed,-22.0,-0.09,3.3,0,0,
lane_160rows_cts,jde_lane,4_cts,-19.3,-0.04,-6.3,,,
lane_160rows_grt,jde_lane,5_1_grt,,,,17302,,
lane_190rows_place,jde_lane,3_place,-465.5,-0.98,-16.5,,,
top_run11_place,jde_top,3_place,-1.8,-0.01,-11.4,,,
lane_190rows_cts,jde_lane,4_cts,-2.9,-0.01,-10.2,,,
lane_190rows_grt,jde_lane,5_1_grt,0.5,0.00,6.0,0,,
top_run11_cts,jde_top,4_cts,-110.8,-2.80,13.3,,,
lane_190rows_drt,jde_lane,5_2_route,,,,,38937,
top_run11_grt,jde_top,5_1_grt,,,,118,
lane_200rows_place,jde_lane,3_place,-472.5,-0.97,-16.2,,,
lane_200rows_cts,jde_lane,4_cts,-11.0,-0.02,5.7,,,
lane_200rows_grt,jde_lane,5_1_grt,-8.0,-0.01,6.0,0,,
top_run12_place,jde_top,3_place,-4.3,-0.01,-10.6,,,
top_run12_cts,jde_top,4_cts,-72.6,-0.70,15.0,,,
top_run12_grt_repaired,jde_top,5_1_grt_repaired,-8.8,-0.02,15.0,0,,
top_run12_grt,jde_top,5_1_grt,,,,,,
top_run13_place,jde_top,3_place,-3.8,-0.01,-10.5,,,
lane_200rows_drt,jde_lane,5_2_route,,,,,5133,
top_run14_cts,jde_top,4_cts,-64.6,-0.76,15.0,,,
top_run14_grt_repaired,jde_top,5_1_grt_repaired,0.041,0.00,15.0,0,,
top_run14_grt,jde_top,5_1_grt,,,,,,
top_run14_grt_slew_repair,jde_top,5_1_grt,-25.6,-0.08,14.9,0,,
lane_queue_age_place,jde_lane,3_place,-471.8,-0.95,,,,
lane_queue_age_cts,jde_lane,4_cts,0.018,0.00,6.0,,,
lane_queue_age_grt,jde_lane,5_1_grt,-0.033,0.00,6.0,0,,
lane_queue_age_drt,jde_lane,5_2_route,,,,,129,
lane_queue_age_pad,jde_lane,3_5_place_dp,,,,,,
lane_pad_place,jde_lane,3_place,-472.3,-1.07,,,,
lane_pad_cts,jde_lane,4_cts,0.224,0.00,6.0,,,
lane_pad_grt,jde_lane,5_1_grt,0.080,0.00,6.0,0,,
top_run15_place,jde_top,3_place,-2.1,-0.01,-12.3,,,
top_run15_cts,jde_top,4_cts,-64.9,-0.95,15.0,,,
top_run15_grt,jde_top,5_1_grt,-4.76,-0.01,13.87,0,,
lane_pad_drt1,jde_lane,5_2_route,,,,,1935,
top_run16_place,jde_top,3_place,-2.0,-0.00,-11.4,,,
top_run16_cts,jde_top,4_cts,-57.6,-0.65,15.0,,,
top_run16_grt,jde_top,5_1_grt,0.04,0.00,13.68,0,,
lane_route_on,jde_lane,5_2_route,,,,,2175,
lane_reroute,jde_lane,5_2_route,,,,,1672,
lane_drt16,jde_lane,5_2_route,,,,,5,
lane_route2_7nets,jde_lane,5_2_route,,,,,53,
lane_drt16_signoff,jde_lane,6_final,-54.3,-7.59,-0.6,,4,7053.2
top_run17_place,jde_top,3_place,-4.5,-0.01,-45.2,,,
top_run17_cts,jde_top,4_cts,-94.6,-3.93,13.5,,,
top_run17_grt,jde_top,5_1_grt,-6.56,-0.02,5.55,0,,
top_run17_drt,jde_top,5_2_route,,,,,0,
lane_margins_place,jde_lane,3_place,-465.6,-0.99,-16.2,,,
lane_margins_cts,jde_lane,4_cts,9.8,0.00,6.4,,,
lane_margins_grt,jde_lane,5_1_grt,28.0,0.00,10.0,0,,
lane_margins_drt,jde_lane,5_2_route,,,,,4,
lane_margins_signoff,jde_lane,6_final,-24.7,-0.35,0.5,,4,
