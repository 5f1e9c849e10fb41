name,figure,value
pimc,bench_dropped_samples,0
pimc,bench_residual_latency_cycles,12
pimc,bench_workload_msps,245.76
pimc,cell_area_um2,16352.9
pimc,core_area_um2,33539.5
pimc,die_area_um2,35158.2
pimc,excepted_endpoints,4
pimc,exceptions,7
pimc,hold_slack_ns,0.004487
pimc,max_delays_ns,0.5
pimc,period_ns,0.889
pimc,power_mw,122.207
pimc,setup_slack_ns,0.001735
pimc,synth_cells,108087
pimc,timed_endpoints,69955
pimc,wire_length_um,635965
pimc_eco,bench_dropped_samples,0
pimc_eco,bench_residual_latency_cycles,12
pimc_eco,bench_workload_msps,245.76
pimc_eco,cell_area_um2,16145.4
pimc_eco,core_area_um2,33539.5
pimc_eco,die_area_um2,35158.2
pimc_eco,excepted_endpoints,4
pimc_eco,exceptions,7
pimc_eco,hold_slack_ns,0.008482
pimc_eco,max_delays_ns,0.5
pimc_eco,period_ns,0.889
pimc_eco,power_mw,121.27
pimc_eco,setup_slack_ns,0.000133
pimc_eco,synth_cells,105459
pimc_eco,timed_endpoints,69875
pimc_eco,wire_length_um,616415
