name,figure,value
sce_part,bench_round_cycles,1308
sce_part,bench_virus_end_ns,2255
sce_part,bench_virus_start_ns,1944
sce_part,bench_virus_window_edges,332
sce_part,cell_area_um2,6055.95
sce_part,core_area_um2,22890.6
sce_part,die_area_um2,23147.2
sce_part,excepted_endpoints,0
sce_part,exceptions,6
sce_part,hold_slack_ns,0.004921
sce_part,period_ns,0.937
sce_part,power_mw,55.8366
sce_part,setup_slack_ns,0.010087
sce_part,synth_cells,36528
sce_part,timed_endpoints,34113
sce_part,wire_length_um,462366
sce_top,bench_round_cycles,1308
sce_top,bench_virus_end_ns,2255
sce_top,bench_virus_start_ns,1944
sce_top,bench_virus_window_edges,332
sce_top,cell_area_um2,5453.08
sce_top,core_area_um2,223336
sce_top,die_area_um2,225126
sce_top,excepted_endpoints,2076
sce_top,exceptions,16
sce_top,hold_slack_ns,0.009474
sce_top,max_delays_ns,0.937
sce_top,period_ns,0.937
sce_top,power_mw,462.232
sce_top,setup_slack_ns,0.007184
sce_top,synth_cells,28443
sce_top,timed_endpoints,47142
sce_top,wire_length_um,657308
