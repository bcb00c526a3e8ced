run,commit,stage,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,area_um2
placement_first_a,eac6798,global_place,-0.42,-0.58,-0.61,,,1513371
placement_first_a,eac6798,detail_place,-1.57,-9.63,-0.66,2190,,1514147
placement_first_b,fe1529a,global_place,-0.42,-0.58,-0.61,,,1513371
placement_first_b,fe1529a,detail_place,0.49,0.00,-0.66,2449,,1512211
