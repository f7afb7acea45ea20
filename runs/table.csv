run,level,stage,commit,WNS_ps,TNS_ps,hold_ps,overflow,drc,area_um2,cells
top-place-1,cpe_top,4_place,de453d6,-155.1,-16769.7,2.0,773,not routed,not recorded,not recorded
top-place-2,cpe_top,4_place,228f8c9,-133.5,-10500.2,0.0,246,not routed,4961.2,34860
part-place-1,cpe_part,5_vt,68c2524,-157.0,-45597.3,13.9,no global route,not routed,13466,not recorded
part-place-2,cpe_part,5_vt,629f780,-54.9,-12301.3,12.9,no global route,not routed,13757,not recorded
part-diag-1,cpe_part,4_place,629f780,0.0,0.0,14.7,no global route,not routed,13499,50630
part-place-3,cpe_part,5_vt,f6499b3,-43.8,-7380.8,13.5,no global route,not routed,13760,53175
part-place-4,cpe_part,5_vt,432a457,-28.7,-4932.9,13.7,no global route,not routed,14217,56773
top-place-3,cpe_top,4_place,c32fb9c,-130.5,-379.1,29.0,235,not routed,4940.7,35040
part-place-5,cpe_part,5_vt,ba9cd8d,12.0,0.0,16.2,no global route,not routed,13822,53277
top-place-4,cpe_top,5_vt,ba9cd8d,25.1,0.0,20.6,829,not routed,96567,34762
top-place-5,cpe_top,5_vt,d001894,39.5,0.0,20.2,67,not routed,96604,34774
top-place-6,cpe_top,5_vt,c4cba28,47.0,0.0,20.0,139,not routed,96604,34934
part-route-1,cpe_part,8_finish,f7272fd,25.3,0.0,8.7,0,0,14179,57022
part-route-2,cpe_part,8_finish,2b34f6d,22.2,0.0,6.3,0,0,14119,56110
top-route-1,cpe_top,7_global,29bf264,34.6,0.0,11.1,188,no detailed route,not recorded,42472
top-route-2,cpe_top,8_finish,8cce624,15.0,0.0,7.4,50,0,97264,43915
top-route-3,cpe_top,8_finish,221b7b8,33.2,0.0,7.5,15,0,97233,43371
signoff-2-part,cpe_part,8_finish,9e2d33f,22.7,0.0,8.1,0,0,14172,57004
signoff-2-top,cpe_top,8_finish,9e2d33f,50.7,0.0,8.6,29,0,97328,44319
release-1.0-part,cpe_part,8_finish,dae7524,22.7,0.0,8.1,0,0,14172,57004
release-1.0-top,cpe_top,8_finish,dae7524,50.7,0.0,8.6,29,0,97328,44319
eco-1-top,cpe_top,eco1,d65e9bd,50.7,0.0,8.6,0,0,97328,44319
release-1.1-part,cpe_part,8_finish,814e57d,22.7,0.0,8.1,0,0,14172,57004
release-1.1-top,cpe_top,eco1,814e57d,50.7,0.0,8.6,0,0,97328,44319
g1100-1-part,cpe_part_1100,8_finish,aa7f45a,3.0,0.0,8.4,1,0,14077.5,56210
g1100-1-top,cpe_top_1100,8_finish,aa7f45a,30.0,0.0,7.6,35,0,not recorded,45855
g1100-2-top,cpe_top_1100,8_finish,1436bee,32.1,0.0,5.5,35,0,97180.9,43922
release-1.2-part,cpe_part_1100,8_finish,a1dab47,3.0,0.0,8.4,1,0,14077.5,56210
release-1.2-top,cpe_top_1100,8_finish,a1dab47,32.1,0.0,5.5,35,0,97180.9,43922
power-1-part,cpe_part_1100,8_finish,9457862,10.7,0.0,8.1,not kept,0,not recorded,58874
power-1-top,cpe_top_1100,8_finish,9457862,20.1,0.0,7.4,33,0,not recorded,not recorded
power-2-part,cpe_part_1100,8_finish,9b15bfa,4.5,0.0,8.9,0,0,14270.4,57985
release-1.4-part,cpe_part_1100,8_finish,337c6ca,4.5,0.0,8.9,0,0,14270.4,57985
release-1.4-top,cpe_top_1100,8_finish,337c6ca,24.0,0.0,7.8,8,0,97506.5,47911
l2-1-north-pair,cpe_part_l2,7_route,c2e98e4,17.3,0.0,8.3,0,0,not recorded,not recorded
l2-1-south-pair,cpe_part_l2,7_route,c2e98e4,20.9,0.0,9.3,0,0,not recorded,not recorded
l2-1-blocks-50,cpe_top_l2,7_route,c2e98e4,27.5,0.0,7.0,48,0,not recorded,not recorded
l2-1-columns,cpe_top_l2,7_route,c2e98e4,8.2,0.0,7.2,18,0,not recorded,not recorded
l2-1-blocks-35,cpe_top_l2,7_route,b1d7465,31.9,0.0,7.4,24,0,not recorded,not recorded
l2-1-part,cpe_part_l2,8_finish,dab33ba,24.7,0.0,10.2,0,0,10821.0,34804
l2-1-top,cpe_top_l2,8_finish,dab33ba,12.3,0.0,6.3,13,0,77515.5,49886
l2-1-top-2,cpe_top_l2,8_finish,6c14c56,12.8,0.0,10.1,13,0,77559.2,50517
l2-2-density-40,cpe_top_l2,7_route,b030d22,31.3,0.0,9.4,26,0,not recorded,not recorded
l2-2-scan-columns,cpe_top_l2,7_route,b030d22,5.8,0.0,3.8,24,0,not recorded,not recorded
l2-2-pins-off-stacks,cpe_top_l2,7_route,b030d22,8.4,0.0,4.7,15,0,not recorded,not recorded
l2-2-repeaters-register-height,cpe_top_l2,7_route,b030d22,25.5,0.0,9.8,13,0,not recorded,not recorded
l2-2-blocks-taller,cpe_top_l2,7_route,b030d22,25.3,0.0,-1.5,29,0,not recorded,not recorded
l2-2-repeaters-pin-height,cpe_top_l2,7_route,b030d22,16.0,0.0,2.8,36,0,not recorded,not recorded
l2-2-two-cut-stacks-reroute,cpe_top_l2,7_route,b030d22,33.3,0.0,-4.7,4,0,not recorded,not recorded
l2-2-top-route,cpe_top_l2,7_route,375a3e1,23.2,0.0,0.8,0,0,not recorded,not recorded
l2-2-top,cpe_top_l2,8_finish,375a3e1,14.0,0.0,9.2,0,0,77482.4,49751
