run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
cluster_place_repair,cluster,place,-56.6,-940.7,4.5,,,2280.4,18525,before: no setup repair at placement
cluster_place_repair,cluster,place,29.6,0,5.8,,,2162.9,18382,setup repair after detailed placement
cluster_cts_sram_clocks,cluster,cts,-13.7,,-34.8,,,2563.8,22481,SRAMs on register leaf nets; 3155 hold buffers
cluster_cts_sram_clocks,cluster,cts,8.8,0,20.0,,,2307.8,19850,own SRAM clock buffer on timed tree net; hold margin 20 ps
cluster_groute_layers,cluster,groute,10.0,,,473,,,,stock 0.25 reserve on every layer
cluster_groute_layers,cluster,groute,-4.8,,18.4,4,,2400.2,20662,reserves M3 0.20 M5 0.15 M6 0.10; hold margin 20 ps
cluster_route_final,cluster,route,5.5,0,6.7,,0,2422.9,20655,hold margin 10 ps; sign-off +23.2/+3.1
cluster_route_final,cluster,final,9.3,0,8.7,,0,2400.2,20662,hold margin 20 ps; sign-off +14.4/+7.1
