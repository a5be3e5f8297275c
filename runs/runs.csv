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
