name,figure,value
pimc,bench_dropped_samples,0
pimc,bench_residual_latency_cycles,12
pimc,bench_workload_msps,245.76
pimc,cell_area_um2,16134.3
pimc,core_area_um2,33539.5
pimc,die_area_um2,35158.2
pimc,excepted_endpoints,4
pimc,exceptions,7
pimc,hold_slack_ns,0.008476
pimc,max_delays_ns,0.5
pimc,period_ns,0.889
pimc,power_mw,121.215
pimc,setup_slack_ns,0.000181
pimc,synth_cells,105417
pimc,timed_endpoints,69855
pimc,wire_length_um,613763
