run,commit,level,stage,period_ps,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,record
slice first placement,8891b23,pma_slice,3_place,980,-223.8,-12707.1,-10.9,not routed,not routed,,,Slice: first placement of the RTL
slice placement with setup repair on the derived outline,8891b23,pma_slice,3_place,980,0.2,0,-9.0,0 at global route,not routed,31543,,Slice: first placement of the RTL
same run at 941 ps,8891b23,pma_slice,3_place,941,-38.8,,-9.0,0 at global route,not routed,31543,,Slice: first placement of the RTL
fit first placement,8891b23,pma_fit,3_place,980,-223.7,-21479,-9.7,not routed,not routed,41381,5535,Fit engine: first placement of the RTL
fit after pipelining,6387d8d,pma_fit,3_place,980,-1.3,-1.5,-8.6,not routed,not routed,36948,5177,Fit engine: pipelining of the sums and the solver
same run at 941 ps,6387d8d,pma_fit,3_place,941,-40.3,-9331.0,-8.6,not routed,not routed,36948,5177,Fit engine: pipelining of the sums and the solver
slice at six slots on a first estimate of the outline,4df4f43,pma_slice,3_place,980,-66.2,-3193.3,-10.7,not routed,not routed,,,Slice: six slots and the power sum
same run at 941 ps,4df4f43,pma_slice,3_place,941,-105.2,-12135.7,-10.7,not routed,not routed,,,Slice: six slots and the power sum
slice carry select with a three-operand upper sum (working tree on 4df4f43),4df4f43,pma_slice,3_place,980,-86.8,-7206.3,-10.1,not routed,not routed,33014,4338,Slice: six slots and the power sum
slice power sum by carry select on the first outline,4a4aa86,pma_slice,3_place,980,-21.1,-106.7,-10.5,not routed,not routed,32666,4318,Slice: six slots and the power sum
same run at 941 ps,4a4aa86,pma_slice,3_place,941,-60.1,-4560.1,-10.5,not routed,not routed,32666,4318,Slice: six slots and the power sum
slice on the derived six-macro outline,4a4aa86,pma_slice,3_place,980,-9.0,-16.8,-10.7,not routed,not routed,32700,4322,Slice: six slots and the power sum
same run at 941 ps,4a4aa86,pma_slice,3_place,941,-48.0,-4489.6,-10.7,not routed,not routed,32700,4322,Slice: six slots and the power sum
top on placed partition views,4a4aa86,pma_top,3_place,980,0.0,0.0,-9.2,not routed,not routed,27499,5701,Top: placement with the six-slot partitions
same run at 941 ps,4a4aa86,pma_top,3_place,941,-2.4,-18.1,-9.2,not routed,not routed,27499,5701,Top: placement with the six-slot partitions
fit first route (clock tree),4c9750d,pma_fit,4_cts,980,-14.2,-27.5,14.8,,,39763,5474,Fit engine: first route
fit first route (global route),4c9750d,pma_fit,5_1_grt,980,-34.1,-100.4,14.4,0,,40273,5517,Fit engine: first route
fit first route (final),4c9750d,pma_fit,6_final,980,-12.2,-21.1,9.8,0,0,40273,5517,Fit engine: first route
same run at 941 ps,4c9750d,pma_fit,6_final,941,-51.2,-2831.6,9.8,0,0,40273,5517,Fit engine: first route
slice first route (clock tree),4c9750d,pma_slice,4_cts,980,-101.8,-4773,4.7,,,36146,4704,Slice: first route
slice first route (global route),4c9750d,pma_slice,5_1_grt,980,-143.9,-7558,1.2,0,,36776,4760,Slice: first route
slice first route (final),4c9750d,pma_slice,6_final,980,-103.8,-4954.3,0.9,0,0,36776,4760,Slice: first route
same run at 941 ps,4c9750d,pma_slice,6_final,941,-142.8,-11390.4,0.9,0,0,36776,4760,Slice: first route
slice first full pass (placement),bee11a7,pma_slice,3_place,980,-39.5,-876.8,-10.7,,,32670,4310,First full pass of the six-slot design
slice first full pass (clock tree),bee11a7,pma_slice,4_cts,980,-65.6,-1232.4,11.0,,,38784,4885,First full pass of the six-slot design
slice first full pass (global route),bee11a7,pma_slice,5_1_grt,980,-86.0,-2798.2,4.4,0,,39510,4955,First full pass of the six-slot design
slice first full pass (final),bee11a7,pma_slice,6_final,980,-63.3,-991.6,-3.2,0,0,39510,4955,First full pass of the six-slot design
same run at 941 ps,bee11a7,pma_slice,6_final,941,-102.3,-5055.9,-3.2,0,0,39510,4955,First full pass of the six-slot design
fit first full pass at 58% (placement),bee11a7,pma_fit,3_place,980,-51.8,-2578.8,-8.2,,,36931,5111,First full pass of the six-slot design
fit first full pass at 58% (clock tree),bee11a7,pma_fit,4_cts,980,-52.8,-2328.4,24.0,,,43432,5721,First full pass of the six-slot design
fit first full pass at 58% (global route),bee11a7,pma_fit,5_1_grt,980,-77.3,-5170.3,24.9,0,,43864,5759,First full pass of the six-slot design
fit first full pass at 58% (final),bee11a7,pma_fit,6_final,980,-51.7,-2024.8,17.5,0,0,43864,5759,First full pass of the six-slot design
same run at 941 ps,bee11a7,pma_fit,6_final,941,-90.7,-10080.3,17.5,0,0,43864,5759,First full pass of the six-slot design
top first full pass (placement on routed views),bee11a7,pma_top,3_place,980,-48.1,-76.8,-37.1,,,27608,5719,First full pass of the six-slot design
same run at 941 ps,bee11a7,pma_top,3_place,941,-71.5,-276.8,-37.1,,,27608,5719,First full pass of the six-slot design
top first full pass (clock tree stopped: RSZ-0060 at 8743 hold buffers),bee11a7,pma_top,4_1_cts,980,,,-148.6,,,,,First full pass of the six-slot design
fit at the 58% outline,bee11a7,pma_fit,3_place,980,-51.8,-2578.8,-8.2,not routed,not routed,36931,5111,Fit engine: setup paths at the 58% outline
fit one adder a stage,bee11a7,pma_fit,3_place,980,-9.2,-11.2,-7.9,not routed,not routed,36137,5189,Fit engine: setup paths at the 58% outline
same run at 941 ps,bee11a7,pma_fit,3_place,941,-48.2,-8462.2,-7.9,not routed,not routed,36137,5189,Fit engine: setup paths at the 58% outline
fit second full pass (placement),b3b33ee,pma_fit,3_place,980,-9.2,-11.2,-7.9,not routed,not routed,36137,5189,Fit engine: second full pass
fit second full pass (clock tree),b3b33ee,pma_fit,4_cts,980,-13.5,-67.6,24.2,not routed,not routed,43134,5843,Fit engine: second full pass
fit second full pass (global route),b3b33ee,pma_fit,5_1_grt,980,-34.1,-806.6,25.0,0,not routed,43586,5881,Fit engine: second full pass
fit second full pass (final),b3b33ee,pma_fit,6_final,980,-11.3,-49.1,12.2,0,0,43586,5881,Fit engine: second full pass
same run at 941 ps,b3b33ee,pma_fit,6_final,941,-50.3,-3750.6,12.2,0,0,43586,5881,Fit engine: second full pass
top clock tree B (groups balanced to the latest at SS),bee11a7,pma_top,4_1_cts,980,,,-154.7,,,,,Top: clock tree attempts
top clock tree C (partition pins on their own net; RSZ-0060 at 8876 hold buffers),bee11a7,pma_top,4_1_cts,980,,,-101.1,,,,,Top: clock tree attempts
slice trial: clock groups balanced at their own roots,bee11a7,pma_slice,4_cts,980,-88.9,-2252.8,4.1,not routed,not routed,38683,4877,Slice: clock tree and repair trials
top clock tree D (clock gates on the early net too; RSZ-0060 at 8828 hold buffers),bee11a7,pma_top,4_1_cts,980,,,-121.8,,,,,Top: clock tree attempts
top first route (placement),ec8bd05,pma_top,3_place,980,-49.3,-88.7,-39.2,not routed,not routed,27781,5735,Top: first route
top first route (clock tree),ec8bd05,pma_top,4_cts,980,-45.2,-433.3,-70.1,not routed,not routed,42114,7860,Top: first route
top first route (global route),ec8bd05,pma_top,5_1_grt,980,-81.6,-1076.9,-73.2,0,not routed,42114,7860,Top: first route
same run at 941 ps,ec8bd05,pma_top,5_1_grt,941,-107.9,-4447.4,-73.2,0,not routed,42114,7860,Top: first route
top second route (placement; straps held off all four partition edges),ed7538a + grid change,pma_top,3_place,980,-47.9,-91.3,-39.0,not routed,not routed,27794,5735,Top: first route
top second route (clock tree),ed7538a + grid change,pma_top,4_cts,980,-61.6,-558.6,-79.7,not routed,not routed,41895,7782,Top: first route
top second route (global route),ed7538a + grid change,pma_top,5_1_grt,980,-112.0,-1200.0,-90.1,0,not routed,41895,7782,Top: first route
top second route (final),ed7538a + grid change,pma_top,6_final,980,-68.4,-463.3,-91.9,0,0 router; 7452 sign-off DRC markers in 3 rules on 333 of 1664 windows,41895,7782,Top: first route
same run at 941 ps,ed7538a + grid change,pma_top,6_final,941,-107.4,-1500.5,-91.9,0,as above,41895,7782,Top: first route
top scratch: chains reordered and balancing legalized (three threads),df109f5 before the pin change,pma_top,4_cts,980,-56.6,-226.4,8.6,not routed,not routed,35598,7307,Top: scan order and clock groups
top scratch: all four clock and pin changes (three threads),df109f5 with straps off all four edges,pma_top,4_cts,980,1.6,0,9.3,not routed,not routed,35700,7337,Top: scan order and clock groups
same run at 941 ps,df109f5 with straps off all four edges,pma_top,4_cts,941,-37.4,-1439.2,9.3,not routed,not routed,35700,7337,Top: scan order and clock groups
slice scratch: gain product over two stages (stopped at global route),ed7538a + RTL change,pma_slice,5_1_grt,980,-203.9,-14703.1,-19.7,0,not routed,40028,5006,Slice: clock tree and repair trials
slice scratch: committed RTL with a new free-tree hook,ed7538a + hook change,pma_slice,5_1_grt,980,-99.3,-3538,-3.6,0,not routed,39422,4949,Slice: clock tree and repair trials
top second full pass (placement),df109f5,pma_top,3_place,980,42.8,0,-38.9,not routed,not routed,27740,5724,Top: scan order and clock groups
top second full pass (clock tree),df109f5,pma_top,4_cts,980,1.6,0,9.3,not routed,not routed,35700,7337,Top: scan order and clock groups
top second full pass (global route),df109f5,pma_top,5_1_grt,980,1.2,0,7.1,0,not routed,36293,7388,Top: scan order and clock groups
top second full pass (final),df109f5,pma_top,6_final,980,18.6,0,-43.2,0,0 router; 6918 sign-off DRC markers in 3 grid rules on 333 of 1664 windows,36293,7388,Top: scan order and clock groups
same run at 941 ps,df109f5,pma_top,6_final,941,-20.4,-132.1,-43.2,0,as above,36293,7388,Top: scan order and clock groups
top second full pass signed off (sign-off figures),df109f5,pma_top,signoff,980,2.7,,-43.2,0,6918 markers in 3 grid rules,36293,7388,Top: scan order and clock groups
top third full pass (clock tree),639c9b9,pma_top,4_cts,980,0.0,0,9.3,not routed,not routed,34125,7037,Top: third full pass
top third full pass (global route),639c9b9,pma_top,5_1_grt,980,0.0,0,2.5,0,not routed,34660,7083,Top: third full pass
top third full pass (route before ECO),639c9b9,pma_top,5_2_route,980,4.3,0,-35.6,0,0 router,34660,7083,Top: third full pass
top third full pass (final after ECO),639c9b9,pma_top,6_final,980,13.8,0,-2.6,0,0 router,35041,7111,Top: third full pass
same run at 941 ps,639c9b9,pma_top,6_final,941,-25.2,-273.9,-2.6,0,as above,35041,7111,Top: third full pass
top third pass route stage with the ECO extracted apart (after its two rounds),639c9b9 with the ECO of 2435c1e,pma_top,5_2_route,980,3.9,0,-1.6,0,0 router; sign-off routing and LVS clean,35077,7115,Top: fourth full pass
top fourth full pass (placed),2435c1e,pma_top,3_place,980,0.0,0,-39.4,not routed,not routed,28041,5745,Top: fourth full pass
top fourth full pass (global route),2435c1e,pma_top,5_1_grt,980,-4.5,-18.3,9.5,0,not routed,35617,7117,Top: fourth full pass
top fourth full pass (route before ECO),2435c1e,pma_top,5_2_route,980,7.5,0,-10.4,0,0 router,35617,7117,Top: fourth full pass
top fourth full pass (final after ECO),2435c1e,pma_top,6_final,980,-1.5,-1.5,3.0,0,0 router,35759,7129,Top: fourth full pass
same run at 941 ps,2435c1e,pma_top,6_final,941,-25.5,-1055.7,3.0,0,as above,35759,7129,Top: fourth full pass
top fourth full pass sign-off,2435c1e,pma_top,signoff,980,9.5,0,3.0,0,0 judged on 333 of 1664 windows,35759,7129,Top: fourth full pass
top fifth full pass (global route),de96685,pma_top,5_1_grt,980,0.0,0,9.9,0,not routed,35409,7062,Top: fifth full pass
top fifth full pass (route before ECO),de96685,pma_top,5_2_route,980,-16.8,-24.0,-7.8,0,0 router,35409,7062,Top: fifth full pass
top fifth full pass (final after ECO),de96685,pma_top,6_final,980,-1.0,-1.0,10.0,0,0 router,35630,7080,Top: fifth full pass
same run at 941 ps,de96685,pma_top,6_final,941,-40.0,-111.4,10.0,0,as above,35630,7080,Top: fifth full pass
top fifth full pass sign-off,de96685,pma_top,signoff,980,-1.0,-1.0,4.6,0,0 judged on 333 of 1664 windows,35630,7080,Top: fifth full pass
top sixth full pass (global route),554c041,pma_top,5_1_grt,980,-11.9,-40.8,9.5,0,not routed,36375,7132,Top: sixth full pass (stopped in the route ECO)
top sixth full pass (route before ECO; stopped in the ECO for memory),554c041,pma_top,5_2_route,980,5.3,0,-10.1,0,0 router,36375,7132,Top: sixth full pass (stopped in the route ECO)
slice with SLVT in the repairs (final after ECO),845e5a7,pma_slice,6_final,980,-2.6,-16.1,12.5,0,0 router,38521,4843,Partitions: SLVT in the repairs and the route ECO
same run at 941 ps,845e5a7,pma_slice,6_final,941,-29.5,-1783.6,12.5,0,as above,38521,4843,Partitions: SLVT in the repairs and the route ECO
slice with SLVT in the repairs sign-off,845e5a7,pma_slice,signoff,980,-1.8,-9.5,14.1,0,0 judged on 39 of 195 windows,38521,4843,Partitions: SLVT in the repairs and the route ECO
fit engine with SLVT in the repairs (final after ECO),845e5a7,pma_fit,6_final,980,0.0,0,16.8,0,0 router,43661,5856,Partitions: SLVT in the repairs and the route ECO
same run at 941 ps,845e5a7,pma_fit,6_final,941,-25.4,-3052.6,16.8,0,as above,43661,5856,Partitions: SLVT in the repairs and the route ECO
fit engine with SLVT in the repairs sign-off,845e5a7,pma_fit,signoff,980,0.6,0,16.8,0,0 judged on 36 of 98 windows,43661,5856,Partitions: SLVT in the repairs and the route ECO
top seventh full pass (stopped in the global route repair),31fb180,pma_top,5_1_grt,980,-533.1,-35828.5,-475.6,0,not routed,34202,6971,Top: seventh full pass (stopped at the global route)
top with the channel buffers,0f52222,pma_top,4_cts,980,0.0,0,9.7,not routed,not routed,34139,6957,Top: seventh full pass (stopped at the global route)
same database after the global route and its repair,0f52222,pma_top,5_1_grt,980,-4.5,-43.7,7.1,0,not routed,34874,7022,Top: seventh full pass (stopped at the global route)
slice with SLVT in the repairs sign-off again in the main build (--record),845e5a7,pma_slice,signoff,980,-1.8,-9.5,14.1,0,0 judged on 39 of 195 windows,38521,4843,Slice: setup on the input port paths
fit engine with SLVT in the repairs sign-off again in the main build (--record),845e5a7,pma_fit,signoff,980,0.6,0,16.8,0,0 judged on 36 of 98 windows,43661,5856,Partitions: SLVT in the repairs and the route ECO
slice with setup repaired to 10 ps (stopped in the route ECO),31fb180,pma_slice,5_2_route,980,-27.2,-27.2,-4.6,0,not finished,38545,,Slice: setup on the input port paths
slice with unbuffer in the route ECO (trial on 99af361; not committed),99af361,pma_slice,5_2_route,980,2.3,0,9.6,0,not finished,38521,,Slice: setup on the input port paths
slice with hold repaired to 10 ps (trial on 99af361; stopped in the route ECO; not committed),99af361,pma_slice,5_2_route,980,-32.7,-32.7,-3.5,0,not finished,34738,,Slice: setup on the input port paths
slice with the port register step after the tree (trial on 1642190; route ECO's first round; not committed),1642190,pma_slice,5_2_route,980,-45.6,-45.6,13.9,0,not finished,38486,,Slice: setup on the input port paths
slice with the port register step and an 18 ps minimum input delay sign-off (--record in a trial folder; trial commit a69072b not on main),a69072b,pma_slice,signoff,980,-80.2,-80.2,22.3,0,0 (drc pass),38393,4833,Slice: setup on the input port paths
top eighth full pass (route ECO crashed after its hold repair),1642190,pma_top,5_2_route,980,23.2,0,-38.4,0,0,34874,,Top: eighth full pass
top eighth full pass, second route (route ECO's first round),06b9775,pma_top,5_2_route,980,-1.8,-1.8,-47.4,0,not finished,35787,,Top: eighth full pass
slice with input port registers at their ports sign-off (--record),12374e1,pma_slice,signoff,980,11.4,0,12.7,0,0 (drc pass),38490,4836,Slice: setup on the input port paths
top ninth full pass (global route),c5482b6,pma_top,5_1_grt,980,0.0,0,9.9,0,not routed,35480,7071,Top: ninth full pass
top ninth full pass (route before ECO),c5482b6,pma_top,5_2_route,980,4.1,0,-22.7,0,0 router,35480,7071,Top: ninth full pass
top ninth full pass (final after ECO),c5482b6,pma_top,6_final,980,-0.8,-0.8,9.7,0,0 router,36029,7113,Top: ninth full pass
same run at 941 ps,c5482b6,pma_top,6_final,941,-39.8,-165.1,9.7,0,as above,36029,7113,Top: ninth full pass
top ninth full pass sign-off,c5482b6,pma_top,signoff,980,-0.8,-0.8,0.6,0,4 (M8.S.1; judged on 333 of 1664 windows),36029,7113,Top: ninth full pass
slice built again on the current flow sign-off (--record),7202b99,pma_slice,signoff,980,12.8,0,17.1,0,0 (drc pass),38490,4836,Partitions: built again on the current flow
fit engine built again on the current flow sign-off (--record),7202b99,pma_fit,signoff,980,0.7,0,16.8,0,0 (drc pass),43661,5856,Partitions: built again on the current flow
top tenth full pass (clock tree; port registers held to 12 ps; trial folder on the partition views of 12374e1 and 845e5a7),71ee017,pma_top,4_cts,980,0.0,0,8.3,0,not routed,34833,7014,Top: tenth full pass
top tenth full pass (global route),71ee017,pma_top,5_1_grt,980,0.0,0,9.7,0,not routed,35558,7076,Top: tenth full pass
top tenth full pass (route before ECO),71ee017,pma_top,5_2_route,980,12.7,0,-31.5,0,0 router,35558,7076,Top: tenth full pass
top tenth full pass (final after ECO),71ee017,pma_top,6_final,980,29.0,0,2.8,0,0 router,36464,7144,Top: tenth full pass
same run at 941 ps,71ee017,pma_top,6_final,941,-10.0,-40.2,2.8,0,as above,36464,7144,Top: tenth full pass
top tenth full pass sign-off (--record; DRC run apart),71ee017,pma_top,signoff,980,29.0,0,2.8,0,0 (judged on 333 of 1664 windows),36464,7144,Top: tenth full pass
top eleventh pass first attempt (global route; stopped in detailed routing),e79d9dc,pma_top,5_1_grt,980,-28.2,-68.7,4.8,0,not routed,35358,7051,Top: eleventh full pass
top eleventh full pass (global route),2329855,pma_top,5_1_grt,980,-5.1,-31.4,9.6,0,not routed,34783,6985,Top: eleventh full pass
top eleventh full pass (final after ECO; flow constraints with partition margins),2329855,pma_top,6_final,980,-46.6,-157.3,10.0,0,0 router,34927,6999,Top: eleventh full pass
same run at 941 ps,2329855,pma_top,6_final,941,-85.6,-1156.0,10.0,0,as above,34927,6999,Top: eleventh full pass
top twelfth full pass (global route),3ec00b7,pma_top,5_1_grt,980,0.0,0,5.9,0,not routed,35563,,Top: twelfth full pass
top twelfth full pass (final after ECO; flow constraints with partition margins),3ec00b7,pma_top,6_final,980,-29.0,-98.7,9.4,0,0 router,35683,7078,Top: twelfth full pass
same run at 941 ps,3ec00b7,pma_top,6_final,941,-68.0,-1134.7,9.4,0,as above,35683,7078,Top: twelfth full pass
top twelfth full pass sign-off (--record; DRC and scan flush not read),3ec00b7,pma_top,signoff,980,-4.0,-7.9,9.8,0,not read,35683,7078,Top: twelfth full pass
slice built again on a new build machine sign-off (--record),4ea93db,pma_slice,signoff,980,12.8,0,17.1,0,0 (drc pass),38490,4836,Partitions: built again on the current flow
fit engine built again on a new build machine sign-off (--record),4ea93db,pma_fit,signoff,980,0.6,0,16.8,0,0 (drc pass),43661,5856,Partitions: built again on the current flow
top thirteenth full pass (global route; detailed routing stopped by the end of the session),fa33159,pma_top,5_1_grt,980,0.0,0,4.5,0,not routed,35639,7042,Top: thirteenth full pass
same run at 941 ps,fa33159,pma_top,5_1_grt,941,-18.6,-113.9,4.5,0,not routed,35639,7042,Top: thirteenth full pass
top fourteenth full pass (global route; detailed routing stopped by the end of the session),4ed7a06,pma_top,5_1_grt,980,0.0,0,7.6,0,not routed,36019,7198,Top: fourteenth full pass
same run at 941 ps,4ed7a06,pma_top,5_1_grt,941,-14.6,-160.8,7.6,0,not routed,36019,7198,Top: fourteenth full pass
slice built again on another new build machine sign-off (--record),d6cb1f3,pma_slice,signoff,980,12.8,0,17.1,0,0 (drc pass),38490,4836,Top: fifteenth full pass
fit engine built again on another new build machine sign-off (--record),d6cb1f3,pma_fit,signoff,980,0.6,0,16.8,0,0 (drc pass),43661,5856,Top: fifteenth full pass
top fifteenth full pass (global route),4ed7a06,pma_top,5_1_grt,980,0.0,0,4.5,0,not routed,35639,7042,Top: fifteenth full pass
same run at 941 ps,4ed7a06,pma_top,5_1_grt,941,-18.6,-113.9,4.5,0,not routed,35639,7042,Top: fifteenth full pass
top fifteenth full pass (final after ECO),4ed7a06,pma_top,6_final,980,12.0,0,3.1,0,0 router,35711,7048,Top: fifteenth full pass
same run at 941 ps,4ed7a06,pma_top,6_final,941,-27.0,-148.7,3.1,0,as above,35711,7048,Top: fifteenth full pass
top fifteenth full pass sign-off (--record),4ed7a06,pma_top,signoff,980,17.1,0,10.1,0,0 (judged on 333 of 1664 windows),35711,7048,Top: fifteenth full pass
top sixteenth full pass with M9 on 6 um (global route; stopped for the end of the session),a668e14,pma_top,5_1_grt,980,0.0,0,9.3,0,not routed,35596,7021,Top: sixteenth full pass
same run at 941 ps,a668e14,pma_top,5_1_grt,941,-20.3,-37.4,9.3,0,not routed,35596,7021,Top: sixteenth full pass
top sixteenth full pass (final after ECO),a668e14,pma_top,6_final,980,12.3,0,8.6,0,0 router,35679,7030,Top: sixteenth full pass
same run at 941 ps,a668e14,pma_top,6_final,941,-26.7,-217.8,8.6,0,as above,35679,7030,Top: sixteenth full pass
top sixteenth full pass sign-off (--record),a668e14,pma_top,signoff,980,24.6,0,9.8,0,0 (judged on 333 of 1664 windows),35679,7030,Top: sixteenth full pass
