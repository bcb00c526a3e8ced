run,commit,stage,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,area_um2
placement_first_a,eac6798,global_place,-0.42,-0.58,-0.61,,,1513371
placement_first_a,eac6798,detail_place,-1.57,-9.63,-0.66,2190,,1514147
placement_first_b,fe1529a,global_place,-0.42,-0.58,-0.61,,,1513371
placement_first_b,fe1529a,detail_place,0.49,0.00,-0.66,2449,,1512211
placement_outline_plan,527ec11,global_place,-2.42,-26.45,-0.68,,,1516187
placement_outline_plan,527ec11,detail_place,0.69,0.00,-0.67,4155,,1518645
placement_outline,1af3a43,global_place,-0.09,-0.09,-0.63,,,1514594
placement_outline,1af3a43,detail_place,0.68,0.00,-0.61,69,,1517448
synthesis_first,527ec11,synthesis,,,,,,1245186
route_first,b1f42aa,clock_tree,0.27,0.00,0.10,,,1558939
route_first,b1f42aa,global_route,0.56,0.00,0.10,149,,1569984
route_first,b1f42aa,detail_route,0.48,0.00,0.11,,0,1579787
route_first,b1f42aa,final,0.48,0.00,0.11,,0,1579787
signoff_first,a3c0f52,signoff,0.022,0.00,-0.722,,0,1579787
signoff_second,03054cd,signoff,-0.076,-0.088,0.120,,0,1593110
signoff_third,0cbd965,clock_tree,0.001,0.00,-0.789,,,
signoff_third,0cbd965,global_route,0.263,0.00,-0.815,1470,,
signoff_third,0cbd965,final,0.088,0.00,0.120,,0,
signoff_third,0cbd965,signoff,0.149,0.00,0.127,,0,1594914
signoff_fourth,8b66b5d,signoff,0.149,0.00,0.127,,0,1594914
west_zone,f2406a4,detail_place,0.63,0.00,-0.66,1412,,1516219
west_zone,f2406a4,clock_tree,0.062,0.00,0.100,,,1561238
west_zone,f2406a4,global_route,0.169,0.00,0.095,1540,,1584784
west_zone,f2406a4,detail_route,0.114,0.00,0.110,,0,1593910
west_zone,f2406a4,final,0.114,0.00,0.110,,0,1593910
west_zone,f2406a4,signoff_slack,0.165,0.00,0.136,,,1593910
revb_eco_first,b2b8c99,eco_before,0.088,0.00,-0.28,,,1594913
revb_eco_first,b2b8c99,pins,0.088,0.00,-0.28,,,
revb_eco_first,b2b8c99,final,0.099,0.00,-0.329,,0,
revb_eco,f654927,eco_before,0.088,0.00,0.120,,,1594913
revb_eco,f654927,pins,0.088,0.00,0.120,1,,1594913
revb_eco,f654927,final,0.088,0.00,0.120,,0,1594913
revb_signoff,f654927,signoff,0.149,0.00,0.127,,,
west_zone_end_load,f2406a4,global_route,0.088,0.00,0.047,2079,,1593750
west_zone_lut_word,f2406a4,global_route,0.153,0.00,0.095,1639,,1593170
west_zone_lut_word,f2406a4,final,0.107,0.00,0.106,,0,1602296
west_zone_lut_word,f2406a4,signoff_slack,0.168,0.00,0.118,,,1602296
lane_band_a,f2406a4,detail_place,0.38,0.00,-0.63,479,,1521129
lane_band_a,f2406a4,clock_tree,0.066,0.00,0.100,,,1570700
lane_band_a,f2406a4,global_route,0.320,0.00,0.092,496,,1595697
lane_band_b,f2406a4,detail_place,0.58,0.00,-0.66,248,,1515368
lane_band_b,f2406a4,clock_tree,0.063,0.00,0.100,,,1564807
lane_band_b,f2406a4,global_route,0.208,0.00,0.101,385,,1587736
lane_band_b,f2406a4,detail_route,0.151,0.00,0.101,,0,1595835
lane_band_b,f2406a4,final,0.151,0.00,0.101,,0,1595835
lane_band_b,f2406a4,signoff_slack,0.250,0.00,0.141,,,1595835
revb_signoff_whole,f654927,signoff,0.149,0.00,0.127,,0,1594900
signoff_fifth,2c2bad0,clock_tree,0.063,0.00,0.100,,,
signoff_fifth,2c2bad0,global_route,0.208,0.00,0.101,385,,
signoff_fifth,2c2bad0,final,0.160,0.00,0.101,,0,1595696
signoff_fifth,9164adc,signoff,0.250,0.00,0.143,,0,1595696
signoff_revb,2c2bad0,eco_before,0.160,0.00,0.101,,,1595696
signoff_revb,2c2bad0,pins,0.160,0.00,0.101,,,1595696
signoff_revb,2c2bad0,final,0.160,0.00,0.101,,0,1595696
signoff_revb,2c1641b,signoff,0.250,0.00,0.143,,0,1595696
queue_structure_base,f8e85c2,synthesis,,,,,,1247755
queue_structure_base,f8e85c2,detail_place,0.58,0.00,-0.66,248,,1515368
queue_structure_base,f8e85c2,final,0.160,0.00,0.101,,0,1595695
queue_structure,342afaf,synthesis,,,,,,1220284
queue_structure,342afaf,detail_place,0.51,0.00,-0.65,208,,1505928
queue_structure,342afaf,final,0.100,0.00,0.129,,0,1602628
release_1_1,0318b58,synthesis,,,,,,1203577
release_1_1,0318b58,global_place,-1.36,-266.29,-0.70,,,1460914
release_1_1,0318b58,detail_place,0.23,0.00,-0.70,234,,1480319
release_1_1,0318b58,global_route,0.364,0.00,0.100,946,,1596843
release_1_1,0318b58,final,0.089,0.00,0.129,,0,1617400
metal_eco_trial_a1,d4a9833,final,0.089,0.00,0.117,,3,
metal_eco_trial_b1,d4a9833,final,0.089,0.00,0.128,,0,
spares_base,a3a3a3c,detail_place,-0.08,-0.18,-0.70,386,,1487130
spares_base,a3a3a3c,global_route,0.308,0.00,0.046,899,,1591344
spares_base,a3a3a3c,final,0.023,0.00,0.101,,0,1612545
base_r0,cfb8e1a,global_route,0.364,0.00,0.100,946,,1596843
base_r1,c8451fe,global_route,0.300,0.00,0.100,670,,1578276
base_r2a,17e2983,global_route,0.401,0.00,0.099,662,,1572343
base_r2b,1d936f3,global_route,0.261,0.00,0.100,1253,,1574957
base_r3v,4837e5f,global_route,0.269,0.00,0.088,228,,1541004
base_r3v,4837e5f,final,-0.097,-1.53,0.100,,0,1560108
base_r3,71b196d,global_route,0.334,0.00,0.084,399,,1561017
base_r3,71b196d,final,0.101,0.00,0.131,,0,1567262
eco_synth,6271e7f,synthesis,,,,,,1212398
metal_eco_base_a1,21c7dea,final,0.051,0.00,0.101,,0,
metal_eco_base_b1,21c7dea,final,0.100,0.00,0.101,,1,
release_1_2,6b71cc4,global_route,0.344,0.00,0.097,569,,1596587
release_1_2,6b71cc4,final,0.166,0.00,0.138,,0,1604855
release_1_2_revb,6b71cc4,final,0.094,0.00,0.131,,0,1604882
release_1_2_a1,775125b,final,0.158,0.00,0.138,,0,1604855
release_1_2_b1,775125b,final,0.086,0.00,0.138,,0,1604882
bank12_south,3f7993f,global_route,0.034,0.00,0.132,3528,,2284687
bank12_facing,3f7993f,global_route,0.016,0.00,0.189,1452,,2211373
bank12_facing,f9d2157,detail_route,-0.035,-0.12,0.101,,0,2222375
release_1_3_12bank,65a3b83,global_route,0.016,0.00,0.189,1452,,2211373
release_1_3_12bank,65a3b83,final,0.175,0.00,0.111,,0,2222584
bank12_views_from_floorplan,bb8b267 (trial),global_route,-1.508,-42.98,0.166,,,
bank12_views_from_floorplan,bb8b267 (trial),final,-0.656,,,,0,
bank12_liberty_only,bb8b267 (trial),global_route,-0.375,-20.21,0.147,1491,,2183690
bank12_span_only,bb8b267 (trial),global_route,0.308,0.00,0.187,1511,,2250036
bank12_routed_views,bb8b267 (trial),final,0.074,0.00,0.105,,0,
release_1_4_12bank,bb8b267,global_route,0.307,0.00,0.176,1375,,2244600
release_1_4_12bank,bb8b267,final,0.058,0.00,0.114,,0,2248130
release_1_5,8fc5bd3,final,0.166,0.00,0.138,,0,1604855
release_1_5_revb,8fc5bd3,final,0.094,0.00,0.131,,0,1604882
release_1_5_a1,8fc5bd3,final,0.158,0.00,0.138,,0,1604855
release_1_5_b1,8fc5bd3,final,0.086,0.00,0.138,,0,1604882
release_1_5_12bank,8fc5bd3,final,0.056,0.00,0.114,,0,2248136
