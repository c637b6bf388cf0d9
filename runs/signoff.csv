name,figure,value
mme_part,bench_cluster_cycles,112
mme_part,bench_lanes,8
mme_part,bench_region_cycles,993
mme_part,cell_area_um2,12400.2
mme_part,core_area_um2,32332.5
mme_part,die_area_um2,33150
mme_part,excepted_endpoints,0
mme_part,exceptions,3
mme_part,hold_slack_ns,0.00927
mme_part,period_ns,0.943
mme_part,power_mw,39.9498
mme_part,setup_slack_ns,0.014378
mme_part,synth_cells,59616
mme_part,timed_endpoints,96301
mme_part,wire_length_um,481450
mme_top,bench_cluster_cycles,112
mme_top,bench_lanes,8
mme_top,bench_region_cycles,993
mme_top,cell_area_um2,5037.19
mme_top,cluster_time,896
mme_top,core_area_um2,62204.6
mme_top,die_area_um2,336096
mme_top,excepted_endpoints,16240
mme_top,exceptions,15
mme_top,hold_slack_ns,0.009063
mme_top,max_delays_ns,10.943
mme_top,period_ns,0.943
mme_top,power_mw,328.569
mme_top,region_time,7944
mme_top,setup_slack_ns,0.021515
mme_top,synth_cells,15043
mme_top,timed_endpoints,45835
mme_top,wire_length_um,764444
mme_top_eco,bench_cluster_cycles,112
mme_top_eco,bench_lanes,8
mme_top_eco,bench_region_cycles,993
mme_top_eco,cell_area_um2,5092.11
mme_top_eco,cluster_time,896
mme_top_eco,core_area_um2,62204.6
mme_top_eco,die_area_um2,336096
mme_top_eco,excepted_endpoints,16350
mme_top_eco,exceptions,15
mme_top_eco,hold_slack_ns,0.009063
mme_top_eco,max_delays_ns,10.943
mme_top_eco,period_ns,0.943
mme_top_eco,power_mw,328.617
mme_top_eco,region_time,7944
mme_top_eco,setup_slack_ns,0.020634
mme_top_eco,synth_cells,15247
mme_top_eco,timed_endpoints,46013
mme_top_eco,wire_length_um,780389
