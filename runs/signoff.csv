name,figure,value
sc_cluster,bench_drop_rate_pct,0
sc_cluster,bench_throughput_pct,100.62
sc_cluster,cell_area_um2,2828.78
sc_cluster,core_area_um2,19690.5
sc_cluster,die_area_um2,19696.1
sc_cluster,excepted_endpoints,0
sc_cluster,exceptions,4
sc_cluster,hold_slack_ns,0.014677
sc_cluster,period_ns,0.952
sc_cluster,power_mw,54.8762
sc_cluster,setup_slack_ns,0.035074
sc_cluster,synth_cells,18997
sc_cluster,timed_endpoints,8722
sc_cluster,wire_length_um,245948
sc_top-a,bench_drop_rate_pct,0
sc_top-a,bench_throughput_pct,100.62
sc_top-a,cell_area_um2,8427.08
sc_top-a,core_area_um2,112749
sc_top-a,die_area_um2,118489
sc_top-a,excepted_endpoints,622
sc_top-a,exceptions,15
sc_top-a,hold_slack_ns,0.015365
sc_top-a,max_delays_ns,9.952
sc_top-a,period_ns,0.952
sc_top-a,power_mw,283.023
sc_top-a,setup_slack_ns,0.029248
sc_top-a,synth_cells,46202
sc_top-a,timed_endpoints,45635
sc_top-a,wire_length_um,633251
sc_top-b,bench_drop_rate_pct,0
sc_top-b,bench_throughput_pct,100.62
sc_top-b,cell_area_um2,8328.01
sc_top-b,core_area_um2,103263
sc_top-b,die_area_um2,109002
sc_top-b,excepted_endpoints,622
sc_top-b,exceptions,15
sc_top-b,hold_slack_ns,0.016355
sc_top-b,max_delays_ns,9.952
sc_top-b,period_ns,0.952
sc_top-b,power_mw,282.454
sc_top-b,setup_slack_ns,0.054027
sc_top-b,synth_cells,46202
sc_top-b,timed_endpoints,45635
sc_top-b,wire_length_um,626826
