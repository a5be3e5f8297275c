name,figure,value
sc_cluster,bench_drop_rate_pct,0
sc_cluster,bench_throughput_pct,100.47
sc_cluster,cell_area_um2,2695.35
sc_cluster,core_area_um2,19690.5
sc_cluster,die_area_um2,19696.1
sc_cluster,excepted_endpoints,0
sc_cluster,exceptions,4
sc_cluster,hold_slack_ns,0.013306
sc_cluster,period_ns,0.952
sc_cluster,power_mw,55.0937
sc_cluster,setup_slack_ns,0.026255
sc_cluster,synth_cells,18997
sc_cluster,timed_endpoints,8722
sc_cluster,wire_length_um,268618
sc_top-a,bench_drop_rate_pct,0
sc_top-a,bench_throughput_pct,100.22
sc_top-a,cell_area_um2,8151.94
sc_top-a,core_area_um2,106992
sc_top-a,die_area_um2,107014
sc_top-a,excepted_endpoints,622
sc_top-a,exceptions,15
sc_top-a,hold_slack_ns,0.011147
sc_top-a,max_delays_ns,9.952
sc_top-a,period_ns,0.952
sc_top-a,power_mw,263.469
sc_top-a,setup_slack_ns,0.040077
sc_top-a,synth_cells,45731
sc_top-a,timed_endpoints,45123
sc_top-a,wire_length_um,610602
sc_top-b,bench_drop_rate_pct,0
sc_top-b,bench_throughput_pct,100.22
sc_top-b,cell_area_um2,8051.64
sc_top-b,core_area_um2,98412.7
sc_top-b,die_area_um2,98433
sc_top-b,excepted_endpoints,622
sc_top-b,exceptions,15
sc_top-b,hold_slack_ns,0.013088
sc_top-b,max_delays_ns,9.952
sc_top-b,period_ns,0.952
sc_top-b,power_mw,263.034
sc_top-b,setup_slack_ns,0.053674
sc_top-b,synth_cells,45731
sc_top-b,timed_endpoints,45123
sc_top-b,wire_length_um,602252
