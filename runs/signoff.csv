name,figure,value
pge_bank,bench_hot_bank_requests_per_cycle,0.798
pge_bank,bench_lane_cycles_per_neighbor,30.995
pge_bank,bench_macs_per_lane,8
pge_bank,cell_area_um2,7206.34
pge_bank,core_area_um2,24641.2
pge_bank,die_area_um2,25324.1
pge_bank,excepted_endpoints,0
pge_bank,exceptions,2
pge_bank,hold_slack_ns,0.013646
pge_bank,period_ns,1
pge_bank,power_mw,44.9448
pge_bank,setup_slack_ns,0.037298
pge_bank,synth_cells,42489
pge_bank,timed_endpoints,32724
pge_bank,wire_length_um,286828
