name,figure,value
redgum_iotlb,bench_distinct_per_kcycle,4000
redgum_iotlb,bench_hit_latency_cycles,7
redgum_iotlb,bench_sweep_cycles,263
redgum_iotlb,bench_uniform_per_kcycle,2920
redgum_iotlb,bench_virus_end_ns,1986.5
redgum_iotlb,bench_virus_start_ns,1702.1
redgum_iotlb,cell_area_um2,16972.5
redgum_iotlb,core_area_um2,48337.2
redgum_iotlb,die_area_um2,50325.8
redgum_iotlb,excepted_endpoints,318
redgum_iotlb,exceptions,8
redgum_iotlb,hold_slack_ns,0.002899
redgum_iotlb,max_delays_ns,1.1
redgum_iotlb,period_ns,1.111
redgum_iotlb,power_mw,140.351
redgum_iotlb,setup_slack_ns,0.004858
redgum_iotlb,synth_cells,99431
redgum_iotlb,timed_endpoints,82153
redgum_iotlb,wire_length_um,1.13551e+06
