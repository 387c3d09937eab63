name,figure,value
rhinestone_dpe,bench_feature_latency,2
rhinestone_dpe,bench_lanes,8
rhinestone_dpe,bench_planes,64
rhinestone_dpe,bench_tile_cycles,32928
rhinestone_dpe,cell_area_um2,20576.7
rhinestone_dpe,core_area_um2,74833.9
rhinestone_dpe,die_area_um2,76030.6
rhinestone_dpe,excepted_endpoints,6742
rhinestone_dpe,exceptions,6
rhinestone_dpe,hold_slack_ns,0.004399
rhinestone_dpe,max_delays_ns,11
rhinestone_dpe,period_ns,1
rhinestone_dpe,plane_cycles_at_8_lanes,514.5
rhinestone_dpe,power_mw,146.14
rhinestone_dpe,setup_slack_ns,0.068029
rhinestone_dpe,synth_cells,132284
rhinestone_dpe,timed_endpoints,84060
rhinestone_dpe,wire_length_um,1.40092e+06
