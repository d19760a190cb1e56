name,figure,value
spp_tile,bench_cycles,14864
spp_tile,bench_flits_per_port_cycle,1
spp_tile,bench_head_latency_cycles,7
spp_tile,bench_idle_end_ns,3526.31
spp_tile,bench_idle_start_ns,1638.31
spp_tile,bench_peak_end_ns,11012.2
spp_tile,bench_peak_start_ns,9879.43
spp_tile,cell_area_um2,6032.2
spp_tile,core_area_um2,11768.9
spp_tile,die_area_um2,12242.2
spp_tile,excepted_endpoints,1196
spp_tile,exceptions,19
spp_tile,hold_slack_ns,0.007539
spp_tile,max_delays_ns,0.943
spp_tile,period_ns,0.943
spp_tile,power_mw,5.49792
spp_tile,setup_slack_ns,0.040469
spp_tile,synth_cells,23374
spp_tile,timed_endpoints,63504
spp_tile,wire_length_um,228777
spp_top,bench_cycles,14864
spp_top,bench_flits_per_port_cycle,1
spp_top,bench_head_latency_cycles,7
spp_top,bench_idle_end_ns,3526.31
spp_top,bench_idle_start_ns,1638.31
spp_top,bench_peak_end_ns,11012.2
spp_top,bench_peak_start_ns,9879.43
spp_top,cell_area_um2,6334.92
spp_top,core_area_um2,154659
spp_top,die_area_um2,156410
spp_top,excepted_endpoints,366
spp_top,exceptions,21
spp_top,group_raw_tbps,2.17179
spp_top,hold_slack_ns,0.017295
spp_top,max_delays_ns,2.829
spp_top,period_ns,0.943
spp_top,power_mw,64.283
spp_top,setup_slack_ns,0.004015
spp_top,synth_cells,25681
spp_top,timed_endpoints,34028
spp_top,wire_length_um,1.61913e+06
