name,figure,value
pge_bank,bench_hot_bank_requests_per_cycle,0.798
pge_bank,bench_lane_cycles_per_neighbor,30.995
pge_bank,bench_macs_per_lane,8
pge_bank,cell_area_um2,6547.67
pge_bank,core_area_um2,23916.5
pge_bank,die_area_um2,24589.4
pge_bank,excepted_endpoints,0
pge_bank,exceptions,2
pge_bank,hold_slack_ns,0.007744
pge_bank,period_ns,1
pge_bank,power_mw,44.9959
pge_bank,setup_slack_ns,0.028896
pge_bank,synth_cells,42489
pge_bank,timed_endpoints,32724
pge_bank,wire_length_um,300945
pge_top,bench_hot_bank_requests_per_cycle,0.798
pge_top,bench_lane_cycles_per_neighbor,30.995
pge_top,bench_macs_per_lane,8
pge_top,cell_area_um2,5925.98
pge_top,core_area_um2,273123
pge_top,die_area_um2,273123
pge_top,excepted_endpoints,0
pge_top,exceptions,2
pge_top,hold_slack_ns,0.005839
pge_top,lane_throughput_ratio,1.03317
pge_top,period_ns,1
pge_top,power_mw,368.265
pge_top,setup_slack_ns,0.015096
pge_top,synth_cells,27384
pge_top,timed_endpoints,35378
pge_top,wire_length_um,1.14849e+06
