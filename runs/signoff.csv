name,figure,value
sc_cluster,bench_drop_rate_pct,0
sc_cluster,bench_throughput_pct,100.62
sc_cluster,cell_area_um2,2823.83
sc_cluster,core_area_um2,18892.4
sc_cluster,die_area_um2,18897.8
sc_cluster,excepted_endpoints,0
sc_cluster,exceptions,4
sc_cluster,hold_slack_ns,0.015118
sc_cluster,period_ns,0.952
sc_cluster,power_mw,54.9211
sc_cluster,setup_slack_ns,0.022339
sc_cluster,synth_cells,18997
sc_cluster,timed_endpoints,8722
sc_cluster,wire_length_um,256843
sc_top-a,bench_drop_rate_pct,0
sc_top-a,bench_throughput_pct,100.62
sc_top-a,cell_area_um2,8403.34
sc_top-a,core_area_um2,108955
sc_top-a,die_area_um2,114694
sc_top-a,excepted_endpoints,622
sc_top-a,exceptions,15
sc_top-a,hold_slack_ns,0.015255
sc_top-a,max_delays_ns,9.952
sc_top-a,period_ns,0.952
sc_top-a,power_mw,282.597
sc_top-a,setup_slack_ns,0.043807
sc_top-a,synth_cells,45979
sc_top-a,timed_endpoints,45635
sc_top-a,wire_length_um,644802
sc_top-b,bench_drop_rate_pct,0
sc_top-b,bench_throughput_pct,100.62
sc_top-b,cell_area_um2,8283.39
sc_top-b,core_area_um2,15101.4
sc_top-b,die_area_um2,105507
sc_top-b,excepted_endpoints,622
sc_top-b,exceptions,15
sc_top-b,hold_slack_ns,0.015249
sc_top-b,max_delays_ns,9.952
sc_top-b,period_ns,0.952
sc_top-b,power_mw,282.821
sc_top-b,setup_slack_ns,0.039073
sc_top-b,synth_cells,45979
sc_top-b,timed_endpoints,45635
sc_top-b,wire_length_um,629477
