name,figure,value
sc_cluster,bench_drop_rate_pct,0
sc_cluster,bench_throughput_pct,100.46
sc_cluster,cell_area_um2,2781.44
sc_cluster,core_area_um2,18892.4
sc_cluster,die_area_um2,18897.8
sc_cluster,excepted_endpoints,0
sc_cluster,exceptions,4
sc_cluster,hold_slack_ns,0.017228
sc_cluster,period_ns,0.909
sc_cluster,power_mw,56.8011
sc_cluster,setup_slack_ns,0.022688
sc_cluster,synth_cells,18973
sc_cluster,timed_endpoints,8722
sc_cluster,wire_length_um,260395
sc_top-a,bench_drop_rate_pct,0
sc_top-a,bench_throughput_pct,100.46
sc_top-a,cell_area_um2,8518.9
sc_top-a,core_area_um2,108955
sc_top-a,die_area_um2,114694
sc_top-a,excepted_endpoints,450
sc_top-a,exceptions,15
sc_top-a,hold_slack_ns,0.0121
sc_top-a,max_delays_ns,9.909
sc_top-a,period_ns,0.909
sc_top-a,power_mw,293.911
sc_top-a,setup_slack_ns,0.027466
sc_top-a,synth_cells,45519
sc_top-a,timed_endpoints,45779
sc_top-a,wire_length_um,641274
sc_top-b,bench_drop_rate_pct,0
sc_top-b,bench_throughput_pct,100.46
sc_top-b,cell_area_um2,8318.24
sc_top-b,core_area_um2,15101.4
sc_top-b,die_area_um2,105507
sc_top-b,excepted_endpoints,450
sc_top-b,exceptions,15
sc_top-b,hold_slack_ns,0.013024
sc_top-b,max_delays_ns,9.909
sc_top-b,period_ns,0.909
sc_top-b,power_mw,293.642
sc_top-b,setup_slack_ns,0.045117
sc_top-b,synth_cells,45519
sc_top-b,timed_endpoints,45779
sc_top-b,wire_length_um,647072
