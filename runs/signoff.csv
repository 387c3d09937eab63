name,figure,value
rhinestone_dpe,bench_feature_latency,2
rhinestone_dpe,bench_lanes,8
rhinestone_dpe,bench_planes,64
rhinestone_dpe,bench_tile_cycles,32928
rhinestone_dpe,cell_area_um2,20579.5
rhinestone_dpe,core_area_um2,74833.9
rhinestone_dpe,die_area_um2,76030.6
rhinestone_dpe,excepted_endpoints,6746
rhinestone_dpe,exceptions,6
rhinestone_dpe,hold_slack_ns,0.004811
rhinestone_dpe,max_delays_ns,11
rhinestone_dpe,period_ns,1
rhinestone_dpe,plane_cycles_at_8_lanes,514.5
rhinestone_dpe,power_mw,146.298
rhinestone_dpe,setup_slack_ns,0.051599
rhinestone_dpe,synth_cells,132270
rhinestone_dpe,timed_endpoints,84068
rhinestone_dpe,wire_length_um,1.39718e+06
