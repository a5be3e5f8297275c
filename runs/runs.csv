run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
cluster_place_repair,cluster,place,-56.6,-940.7,4.5,,,2280.4,18525,before: no setup repair at placement
cluster_place_repair,cluster,place,29.6,0,5.8,,,2162.9,18382,setup repair after detailed placement
cluster_cts_sram_clocks,cluster,cts,-13.7,,-34.8,,,2563.8,22481,SRAMs on register leaf nets; 3155 hold buffers
cluster_cts_sram_clocks,cluster,cts,7.3,0,10.3,,,2306.5,19663,own BUFx8 at each SRAM pin; hold margin 10 ps
cluster_cts_sram_clocks,cluster,cts,19.7,0,20.0,,,2298.8,19715,own BUFx12 beside the tree; margins hold 20 setup 15 ps
cluster_groute_layers,cluster,groute,10.0,,,473,,,,stock 0.25 reserve on every layer
cluster_groute_layers,cluster,groute,26.4,0,20.4,5,,2387.3,20377,reserves M3 0.20 M5 0.15 M6 0.10
cluster_route_final,cluster,route,5.5,0,6.7,,0,2422.9,20655,margins hold 10 setup 0 ps; sign-off +23.2/+3.1
cluster_route_final,cluster,final,21.7,0,16.1,,0,2387.3,20377,margins hold 20 setup 15 ps; sign-off +38.5/+15.5; OPEN 26 passed
top_floorplan,top_b,place,-21.7,,5.8,,,7738.4,53726,band 47.088 um; check utilization 68.0% (fail)
top_floorplan,top_b,place,-60.0,-3216.6,2.9,,,7589.1,51820,band 48.816 um; check utilization 62.5%; floorplan check pass
top_floorplan,top_a,place,-73.1,-5920.3,6.0,,,7601.1,51846,width 244.458 um; strip of decap; floorplan check pass
top_b_groute,top_b,groute,,,,43,,7589.1,51820,before the tree; M3 17 M5 13 M7 13; 88 ring nets in the middle channel
top_place_paths,top_a,place,-73.1,-5920.3,6.0,,,7601.1,51846,scan_en at 380 ps in the flow SDC (rerun: same)
top_place_paths,top_a,place,35.5,0,6.0,,,7603.4,51874,scan_en without budget; SRAM views only in the report
top_place_paths,top_b,place,25.9,0,6.1,,,,,scan_en without budget; SRAM views only in the report
top_place_paths,top_a,place,16.0,,4.9,,,,,request-stage band flops in a region (rejected)
top_place_paths,top_b,place,-0.1,,7.4,,,,,request-stage band flops in a region (rejected)
top_place_paths,top_a,place,-35.1,,6.0,,,7603.4,51874,cluster views loaded; worst u_cluster0 scan_out
top_place_paths,top_a,place,37.5,0,5.8,,,,51999,clock and rst_n at y 209; long scan nets and rst_n on M5-M7
top_place_paths,top_b,place,42.4,0,5.8,,,,51560,clock and rst_n at y 209; long scan nets and rst_n on M5-M7
top_clock_tree,top_a,cts,-126.7,-50316.3,3.6,,,8061.6,56946,clock at y 96; RVT tree; latency 602 ps
top_clock_tree,top_a,groute,-216.3,,10.5,,,9658.6,76038,crosstalk repairs on: 16351 buffers; latency 674 ps
top_clock_tree,top_a,groute,-118.8,,9.5,13,,,59192,crosstalk repairs off; latency 649 ps
top_clock_tree,top_a,groute,-95.7,,17.1,,,,60671,CTS_BUF_DISTANCE 60 (rejected); latency 693 ps
top_clock_tree,top_a,groute,-58.6,,19.6,,,,57218,SLVT tree; trunks M6-M7; latency 525 ps
top_clock_tree,top_a,groute,-68.4,,16.5,21,,,56321,netlist with local-history change; latency 458 ps
top_route_final,top_a,groute,-28.8,,18.8,49,,,55335,reserves M3 M5 M7 0.20; latency 517 ps
top_route_final,top_b,groute,-45.1,,19.8,40,,,55833,reserves M3 M5 M7 0.20; latency 466 ps
top_route_final,top_a,final,-2.4,,9.0,,0,7951.3,55335,extracted; miss u_cluster0 scan_out[0] to scan_out[4]
top_route_final,top_b,final,-23.7,,11.7,,0,7973.0,55833,extracted; miss u_cluster0 scan_out[0] to scan_out[4]
top_route_final,top_a,floorplan,,,,,,,,grid: clusters' power alone; drop 1.29% with M7 at 10.8 um and 0.68% at 5.4 um
top_route_final,top_a,groute,26.1,,18.8,54,,,56020,M7 supply at 5.4 um; tie net renamed; shift-mode hold repair (8 buffers); latency 498 ps
top_route_final,top_b,groute,12.1,,20.0,25,,,56349,M7 supply at 5.4 um; tie net renamed; shift-mode hold repair (none); latency 521 ps
top_route_final,top_a,final,38.2,,13.7,,0,7966.6,56020,extracted; latency 476 ps
top_route_final,top_b,final,40.5,,15.6,,0,7973.5,56349,extracted; latency 488 ps
top_route_final,top_a,groute,39.6,,19.1,78,,7944.4,55485,port buffers kept; scan pins at 50 ps; shift-mode hold repair (17 buffers); latency 445 ps
top_route_final,top_b,groute,36.4,,18.7,32,,7973.1,56048,port buffers kept; scan pins at 50 ps; shift-mode hold repair (none); latency 508 ps
top_route_final,top_a,final,58.0,,11.8,,0,7944.4,55485,extracted; latency 433 ps
top_route_final,top_b,final,34.0,,7.3,,0,7973.1,56048,extracted; latency 486 ps; sign-off +62.1/+7.1 ps; fails only a stale pending row
top_route_final,top_a,final,45.9,,17.7,41,0,8012.8,56450,slew margin 10%; extracted; latency 475 ps
top_route_final,top_b,final,34.0,,10.6,106,0,7956.9,55388,slew margin 10%; extracted; latency 487 ps
top_route_final,top_a,final,27.0,,17.0,51,0,8008.7,55976,rows for the ring pins' buffers in the strip; ring_in_data[28] slew 10 ps; latency 411 ps
top_route_final,top_a,final,37.4,,15.7,23,0,8151.9,57782,AND-OR reset bypass; nets behind test_mode repaired; extracted; latency 429 ps; sign-off PASS +40.1/+11.1 ps
top_route_final,top_b,final,46.7,,12.8,11,0,8051.6,56512,AND-OR reset bypass; nets behind test_mode repaired; extracted; latency 477 ps; sign-off PASS +53.7/+13.1 ps
resize_80,cluster,final,13.7,,10.5,9,0,2799.3,23820,188.73 x 103.68 outline; overflow 85 after groute repairs
resize_80,cluster,final,16.0,,9.2,85,0,2759.3,23470,105.6 high; first pass 2 edges
resize_80,cluster,final,14.8,,13.7,3,0,2759.3,23470,full global route after the repairs
resize_80,cluster,final,25.2,,13.9,8,0,2695.3,23051,SLVT clock buffers; ECO: 1154 cells SLVT to LVT; SLVT 27.4%
resize_80,top_a,final,64.9,,19.3,23,0,8234.3,58132,band 47.088; ECO: 2023 cells SLVT to LVT; latency 329.5 ps
resize_80,top_b,final,67.9,,18.9,10,0,8108.0,56906,band 47.088; ECO: 2260 cells SLVT to LVT; latency 350.6 ps
signoff_80,cluster,final,26.3,,13.3,8,0,2695.3,23051,sign-off PASS; SLVT 27.35%; IR 0.58%
signoff_80,top_a,final,70.3,,17.3,23,0,8234.6,58136,sign-off PASS; ECO test_mode and slew repairs; IR 1.34%
signoff_80,top_b,final,61.5,,15.7,10,0,8108.1,56909,sign-off PASS after two failed electrical runs; IR 1.36%
groute_overflow,cluster,groute,27.3,,,1,,,,no full global route after the repairs (not kept)
groute_overflow,cluster,final,28.9,,20.1,1,0,2711.3,23374,no full global route after the repairs; 8 threads; sign-off PASS +30.1/+19.6 (not kept)
groute_overflow,cluster,groute,15.3,,,4,,,,soft placement blockage over the channel above the fifth weight SRAM (not kept)
groute_overflow,cluster,groute,10.1,,,3,,,,placer routability target 0.9 (not kept)
groute_overflow,cluster,groute,23.8,,,9,,,,SRAM rows at the die's edges (not kept)
groute_overflow,top_a,groute,,,,8,,,,M7 reserve 0.10 (not kept)
groute_overflow,top_b,groute,,,,3,,,,M7 reserve 0.10 (not kept)
groute_overflow,top_a,groute,,,,3,,,,M7 reserve 0.10 and M5 0.15; ECO route left 2 violations at 4 threads (not kept)
groute_overflow,top_a,groute,,,,37,,,,placer routability target 0.9 (not kept)
groute_overflow,top_a,final,15.9,,18.5,24,2,,58716,on the 1-edge cluster; 8 threads (not kept)
groute_overflow,top_b,final,48.2,,20.3,23,0,,61960,on the 1-edge cluster; 8 threads; ECO added 4308 hold buffers (not kept)
spares_eco,cluster,final,30.9,,20.1,6,0,,23532,spares on a 20 um grid; hold margin 20; 46 ECO hold cells (not kept)
spares_eco,top_a,final,16.6,,20.0,11,0,,59502,spares; hold margin 20; 105 ECO hold cells; sign-off setup -11.1 ps (not kept)
spares_eco,top_b,final,18.5,,20.0,9,0,,60454,spares; hold margin 20; sign-off ring input slew 322.6 ps (not kept)
spares_eco,cluster,final,31.2,,10.8,6,0,,23487,release layout; hold margin 10; 1 ECO hold cell
spares_eco,top_a,final,34.8,,15.4,11,0,,60760,release layout; 0 ECO hold cells
spares_eco,top_b,final,62.2,,14.1,15,0,,58967,release layout; ring inputs double-spaced; 0 ECO hold cells
release_1_2,cluster,groute,-6.6,,17.5,6,,2759.3,23470,1.1 layout (reference)
release_1_2,cluster,groute,-17.7,,17.5,16,,2781.2,24005,C1 fifth weight SRAM at the east end (not kept)
release_1_2,cluster,groute,15.6,,12.7,8,,,23057,C2 back-to-back pairs and 14 um north channels (not kept)
release_1_2,cluster,groute,25.2,,18.5,2,,,22777,C3 fifth weight SRAM at the west edge (kept; 6 spacing violations until 1 um between backs)
release_1_2,cluster,groute,18.2,,12.0,3,,,22717,C4 15 um north channels (not kept)
release_1_2,cluster,final,34.3,,14.8,2,0,2828.8,23025,release layout; dont-use list at every step; 0 ECO hold cells
release_1_2,top_a,groute,3.0,,-4.7,33,,8602.1,61098,T0 1.1 band arrangement in the 1.2 flow (reference)
release_1_2,top_a,groute,11.0,,13.6,58,,,58827,T1 bus column beside the clusters; 5 threads (not kept)
release_1_2,top_a,groute,-63.2,,-37.4,12,,8523.6,60187,T3 bank column in the middle at x=14 um (not kept)
release_1_2,top_a,groute,-43.5,,14.9,99,,8338.4,57925,T3 bank column at x=22 um (not kept)
release_1_2,top_a,groute,-19.4,,5.4,5,,,58250,T4 band flops by region beside each cluster; final +23.7/+17.0 (not kept)
release_1_2,top_b,final,17.3,,16.5,27,0,,,T4 in outline B (not kept)
release_1_2,top_a,final,26.3,,15.1,23,0,8427.0,58760,T2 release layout (banks in one column); 0 ECO hold cells
release_1_2,top_b,final,59.3,,16.3,17,0,8327.7,57991,T2 release layout; 0 ECO hold cells
release_2_0,cluster,groute,-11.1,,1.2,5,,2807.7,23009,C1 counter channels 6.0 um; placed pins (not kept)
release_2_0,cluster,groute,9.6,,19.3,2,,2829.4,23153,C2 counter channels 4.5 um; placed pins
release_2_0,cluster,groute,4.6,,16.9,7,,2792.4,22944,C3 counter channels 5.0 um; placed pins (not kept)
release_2_0,cluster,groute,-0.9,,12.9,7,,,,C2 with the 1.2 pins
release_2_0,cluster,groute,-13.2,,7.1,4,,,,C1 with the 1.2 pins (not kept)
release_2_0,cluster,groute,-10.7,,17.4,13,,,,C3 with the 1.2 pins (not kept)
release_2_0,cluster,groute,2.5,,14.7,1,,,,C4 C2 with the 1.2 pins and placement density 0.60 (kept)
release_2_0,cluster,groute,17.1,,18.3,5,,,,C2 with the 1.2 pins and placement density 0.72 (not kept)
release_2_0,cluster,final,22.7,,15.5,1,0,2823.8,23169,C4 release layout; 0 ECO hold cells
release_2_0,top_a,groute,24.1,,18.3,25,,,,T3 1.2 floorplan on the C4 cluster
release_2_0,top_b,groute,36.2,,15.9,26,,,,T3 in outline B; five router violations at the east edge
release_2_0,top_a,groute,-14.9,,-12.0,14,,,,T4 placement density 0.64 (not kept)
release_2_0,top_a,groute,5.8,,-23.1,30,,,,T5 M7 grid 2 um from the west edge (not kept for A)
release_2_0,top_b,groute,25.3,,9.1,8,,,,T5 M7 grid 2 um from the west edge
release_2_0,top_a,groute,32.1,,17.1,24,,,58620,T6 u_cluster3 south margin kept out (kept)
release_2_0,top_b,groute,28.5,,10.8,20,,,57276,T6 in outline B (kept)
release_2_0,top_a,final,20.3,,14.6,24,0,8403.3,58622,T6 release layout; 0 ECO hold cells
release_2_0,top_b,final,51.3,,13.4,20,0,8283.4,57277,T6 release layout; 0 ECO hold cells
release_3_0,cluster,groute,-37.1,,1.6,1,,,,C1 the flow as it stood with every repair at 909 ps
release_3_0,cluster,groute,-13.3,,11.5,2,,,,C2 one BUFx4 behind u_gate_partial
release_3_0,cluster,groute,-3.4,,14.2,1,,,,C3 two buffers behind u_gate_partial
release_3_0,cluster,final,17.0,,14.4,,,,,C3 as T1's cluster; SLVT 23.0%
release_3_0,top_a,groute,-33.4,,3.1,29,,,,T1 2.0's spare sites
release_3_0,top_a,final,15.4,,17.1,,,,,T1
release_3_0,top_b,groute,10.4,,9.9,26,,,,T1
release_3_0,top_b,final,30.8,,10.7,,,,,T1
release_3_0,cluster,groute,-2.4,,17.7,4,,,,T2 spare sites for T1's reach
release_3_0,cluster,final,15.1,,15.3,,,,,T2
release_3_0,top_a,groute,-0.5,,6.0,10,,,,T2
release_3_0,top_a,final,29.9,,14.4,,,,,T2
release_3_0,top_b,groute,-7.8,,10.4,12,,,,T2
release_3_0,top_b,final,15.2,,10.5,,,,,T2
release_3_0,cluster,groute,-3.9,,18.2,2,,,,T3 (release cluster)
release_3_0,cluster,final,18.8,,18.5,,0,,,T3 release layout; SLVT 29.1%
release_3_0,top_a,groute,2.3,,16.9,13,,,,T3 (release A)
release_3_0,top_a,final,28.6,,16.4,,0,,,T3 release layout
release_3_0,top_b,groute,-51.0,,-62.1,18,,,,T3; sign-off failed one clock pin slew (336.8 ps)
release_3_0,top_b,final,19.4,,11.0,,,,,T3
release_3_0,top_b,groute,36.6,,16.6,27,,,,T4 CTS_BUF_DISTANCE 80 um (release B)
release_3_0,top_b,final,46.3,,15.0,,0,,,T4 release layout
release_3_1,top_a,groute,5.9,,13.8,,,,,L1 RTL 5bae029
release_3_1,top_a,final,34.8,,14.8,,,,,L1
release_3_1,top_b,groute,-13.6,,13.6,,,,,L1; sign-off slack group +2.8 ps on req_valid enables
release_3_1,top_b,final,16.2,,16.8,,,,,L1
release_3_1,top_a,groute,-17.5,,-15.2,8,,,,L2 RTL 1de1a35
release_3_1,top_a,final,34.1,,13.2,8,0,,60930,L2 release layout
release_3_1,top_b,groute,-6.8,,-20.2,23,,,,L2
release_3_1,top_b,final,38.0,,10.3,23,0,,58159,L2 release layout
release_3_2,top_a,groute,-12.4,,5.3,22,,,59358,RTL 008098f
release_3_2,top_a,final,43.2,,10.5,22,0,8518.9,59367,release layout
release_3_2,top_b,groute,-86.2,,13.1,24,,,57337,one path from band_local behind a clock gate into u_cluster1
release_3_2,top_b,final,40.5,,10.5,24,0,8318.2,57346,release layout
release_3_2,cluster,signoff,22.7,,17.2,2,0,,,SIGNOFF PASS on release 3.0's layout (run made again)
release_3_2,top_a,signoff,27.5,,12.1,22,0,8518.9,,SIGNOFF PASS (record run)
release_3_2,top_b,signoff,45.1,,13.0,24,0,8318.2,,SIGNOFF PASS (record run)
