name,figure,value
demapper,bench_cycles,1022
demapper,bench_lanes,12
demapper,bench_llrs_per_cycle,54.04
demapper,bench_llrs_per_cycle_after_backpressure,53.99
demapper,bench_llrs_per_lane_cycle,4.504
demapper,bench_set_change_cycles,81
demapper,cell_area_um2,6308.82
demapper,core_area_um2,78953.3
demapper,die_area_um2,98718.5
demapper,excepted_endpoints,8
demapper,exceptions,4
demapper,hold_slack_ns,0.005419
demapper,llrs_per_lane_cycle,4.50333
demapper,max_delays_ns,1.111
demapper,period_ns,1.111
demapper,power_mw,286.667
demapper,setup_slack_ns,0.097118
demapper,synth_cells,28275
demapper,timed_endpoints,38052
demapper,wire_length_um,640575
engine,bench_cycles,1022
engine,bench_lanes,12
engine,bench_llrs_per_cycle,54.04
engine,bench_llrs_per_cycle_after_backpressure,53.99
engine,bench_llrs_per_lane_cycle,4.504
engine,bench_set_change_cycles,81
engine,cell_area_um2,3576.61
engine,core_area_um2,16853.9
engine,die_area_um2,17419.6
engine,excepted_endpoints,0
engine,exceptions,2
engine,hold_slack_ns,0.007381
engine,period_ns,1.111
engine,power_mw,61.3364
engine,setup_slack_ns,0.151483
engine,synth_cells,19327
engine,timed_endpoints,21982
engine,wire_length_um,187028
