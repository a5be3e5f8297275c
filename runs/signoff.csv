name,figure,value
sc_cluster,bench_drop_rate_pct,0
sc_cluster,bench_throughput_pct,100.22
sc_cluster,cell_area_um2,2387.34
sc_cluster,core_area_um2,17276.7
sc_cluster,die_area_um2,17276.7
sc_cluster,excepted_endpoints,0
sc_cluster,exceptions,4
sc_cluster,hold_slack_ns,0.015487
sc_cluster,period_ns,0.952
sc_cluster,power_mw,50.2347
sc_cluster,setup_slack_ns,0.038517
sc_cluster,synth_cells,16532
sc_cluster,timed_endpoints,8130
sc_cluster,wire_length_um,264263
