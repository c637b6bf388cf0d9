name,figure,value
mme_part,bench_cluster_cycles,112
mme_part,bench_lanes,8
mme_part,bench_region_cycles,993
mme_part,cell_area_um2,12622.9
mme_part,core_area_um2,32332.5
mme_part,die_area_um2,33150
mme_part,excepted_endpoints,0
mme_part,exceptions,4
mme_part,hold_slack_ns,0.002315
mme_part,period_ns,0.943
mme_part,power_mw,40.5815
mme_part,setup_slack_ns,0.026704
mme_part,synth_cells,59616
mme_part,timed_endpoints,77262
mme_part,wire_length_um,480231
mme_top,bench_cluster_cycles,112
mme_top,bench_lanes,8
mme_top,bench_region_cycles,993
mme_top,cell_area_um2,4932.17
mme_top,cluster_time,896
mme_top,core_area_um2,62204.6
mme_top,die_area_um2,336096
mme_top,excepted_endpoints,562
mme_top,exceptions,16
mme_top,hold_slack_ns,0.003694
mme_top,max_delays_ns,10.943
mme_top,period_ns,0.943
mme_top,power_mw,333.25
mme_top,region_time,7944
mme_top,setup_slack_ns,0.01756
mme_top,synth_cells,15043
mme_top,timed_endpoints,37996
mme_top,wire_length_um,765656
