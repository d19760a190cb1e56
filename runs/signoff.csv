name,figure,value
spp_tile,bench_cycles,14864
spp_tile,bench_flits_per_port_cycle,1
spp_tile,bench_head_latency_cycles,7
spp_tile,bench_idle_end_ns,3526.31
spp_tile,bench_idle_start_ns,1638.31
spp_tile,bench_peak_end_ns,11012.2
spp_tile,bench_peak_start_ns,9879.43
spp_tile,cell_area_um2,5747.29
spp_tile,core_area_um2,11279.1
spp_tile,die_area_um2,11743.2
spp_tile,excepted_endpoints,1164
spp_tile,exceptions,19
spp_tile,hold_slack_ns,0.00738
spp_tile,max_delays_ns,0.943
spp_tile,period_ns,0.943
spp_tile,power_mw,5.23887
spp_tile,setup_slack_ns,0.021296
spp_tile,synth_cells,23579
spp_tile,timed_endpoints,63600
spp_tile,wire_length_um,227408
spp_top,bench_cycles,14864
spp_top,bench_flits_per_port_cycle,1
spp_top,bench_head_latency_cycles,7
spp_top,bench_idle_end_ns,3526.31
spp_top,bench_idle_start_ns,1638.31
spp_top,bench_peak_end_ns,11012.2
spp_top,bench_peak_start_ns,9879.43
spp_top,cell_area_um2,7708.99
spp_top,core_area_um2,156104
spp_top,die_area_um2,157862
spp_top,excepted_endpoints,198
spp_top,exceptions,19
spp_top,group_raw_tbps,2.17179
spp_top,hold_slack_ns,0.016741
spp_top,max_delays_ns,0.943
spp_top,period_ns,0.943
spp_top,power_mw,64.8474
spp_top,setup_slack_ns,0.015067
spp_top,synth_cells,36280
spp_top,timed_endpoints,42284
spp_top,wire_length_um,1.68654e+06
