name,figure,value
pimc,bench_dropped_samples,0
pimc,bench_residual_latency_cycles,12
pimc,bench_workload_msps,245.76
pimc,cell_area_um2,16070.3
pimc,core_area_um2,33539.5
pimc,die_area_um2,35158.2
pimc,excepted_endpoints,4
pimc,exceptions,8
pimc,hold_slack_ns,0.005274
pimc,max_delays_ns,0.5
pimc,period_ns,0.889
pimc,power_mw,120.594
pimc,setup_slack_ns,-0.058574
pimc,synth_cells,105417
pimc,timed_endpoints,56092
pimc,wire_length_um,618187
