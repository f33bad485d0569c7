name,figure,value
demapper,bench_cycles,1022
demapper,bench_lanes,12
demapper,bench_llrs_per_cycle,54.04
demapper,bench_llrs_per_cycle_after_backpressure,53.99
demapper,bench_llrs_per_lane_cycle,4.504
demapper,bench_set_change_cycles,81
demapper,cell_area_um2,6074.19
demapper,core_area_um2,79572.6
demapper,die_area_um2,99419.4
demapper,excepted_endpoints,8
demapper,exceptions,4
demapper,hold_slack_ns,0.005997
demapper,llrs_per_lane_cycle,4.50333
demapper,max_delays_ns,1.111
demapper,period_ns,1.111
demapper,power_mw,286.734
demapper,setup_slack_ns,0.097713
demapper,synth_cells,28377
demapper,timed_endpoints,38176
demapper,wire_length_um,630806
demapper_1g,bench_cycles,1022
demapper_1g,bench_lanes,12
demapper_1g,bench_llrs_per_cycle,54.04
demapper_1g,bench_llrs_per_cycle_after_backpressure,53.99
demapper_1g,bench_llrs_per_lane_cycle,4.504
demapper_1g,bench_set_change_cycles,81
demapper_1g,cell_area_um2,6683.34
demapper_1g,core_area_um2,79572.6
demapper_1g,die_area_um2,99419.4
demapper_1g,excepted_endpoints,8
demapper_1g,exceptions,4
demapper_1g,hold_slack_ns,0.007793
demapper_1g,llrs_per_lane_cycle,4.50333
demapper_1g,max_delays_ns,1
demapper_1g,period_ns,1
demapper_1g,power_mw,141.461
demapper_1g,setup_slack_ns,0.06161
demapper_1g,synth_cells,28969
demapper_1g,timed_endpoints,38464
demapper_1g,wire_length_um,621788
demapper_1g_eco,bench_cycles,1022
demapper_1g_eco,bench_lanes,12
demapper_1g_eco,bench_llrs_per_cycle,54.04
demapper_1g_eco,bench_llrs_per_cycle_after_backpressure,53.99
demapper_1g_eco,bench_llrs_per_lane_cycle,4.504
demapper_1g_eco,bench_set_change_cycles,81
demapper_1g_eco,cell_area_um2,6683.34
demapper_1g_eco,core_area_um2,79572.6
demapper_1g_eco,die_area_um2,99419.4
demapper_1g_eco,excepted_endpoints,8
demapper_1g_eco,exceptions,4
demapper_1g_eco,hold_slack_ns,0.007793
demapper_1g_eco,llrs_per_lane_cycle,4.50333
demapper_1g_eco,max_delays_ns,1
demapper_1g_eco,period_ns,1
demapper_1g_eco,power_mw,141.532
demapper_1g_eco,setup_slack_ns,0.06161
demapper_1g_eco,synth_cells,28969
demapper_1g_eco,timed_endpoints,38464
demapper_1g_eco,wire_length_um,621788
demapper_8ch,bench_cycles,2043
demapper_8ch,bench_lanes,6
demapper_8ch,bench_llrs_per_cycle,27.03
demapper_8ch,bench_llrs_per_cycle_after_backpressure,27.02
demapper_8ch,bench_llrs_per_lane_cycle,4.506
demapper_8ch,bench_set_change_cycles,81
demapper_8ch,cell_area_um2,4783.84
demapper_8ch,core_area_um2,41667.3
demapper_8ch,die_area_um2,61046.5
demapper_8ch,excepted_endpoints,8
demapper_8ch,exceptions,4
demapper_8ch,hold_slack_ns,0.004097
demapper_8ch,llrs_per_lane_cycle,4.505
demapper_8ch,max_delays_ns,1
demapper_8ch,period_ns,1
demapper_8ch,power_mw,89.9435
demapper_8ch,setup_slack_ns,0.092836
demapper_8ch,synth_cells,22383
demapper_8ch,timed_endpoints,29182
demapper_8ch,wire_length_um,385911
demapper_8ch_eco,bench_cycles,2043
demapper_8ch_eco,bench_lanes,6
demapper_8ch_eco,bench_llrs_per_cycle,27.03
demapper_8ch_eco,bench_llrs_per_cycle_after_backpressure,27.02
demapper_8ch_eco,bench_llrs_per_lane_cycle,4.506
demapper_8ch_eco,bench_set_change_cycles,81
demapper_8ch_eco,cell_area_um2,4783.84
demapper_8ch_eco,core_area_um2,41667.3
demapper_8ch_eco,die_area_um2,61046.5
demapper_8ch_eco,excepted_endpoints,8
demapper_8ch_eco,exceptions,4
demapper_8ch_eco,hold_slack_ns,0.004097
demapper_8ch_eco,llrs_per_lane_cycle,4.505
demapper_8ch_eco,max_delays_ns,1
demapper_8ch_eco,period_ns,1
demapper_8ch_eco,power_mw,89.9778
demapper_8ch_eco,setup_slack_ns,0.092836
demapper_8ch_eco,synth_cells,22383
demapper_8ch_eco,timed_endpoints,29182
demapper_8ch_eco,wire_length_um,385911
demapper_eco,bench_cycles,1022
demapper_eco,bench_lanes,12
demapper_eco,bench_llrs_per_cycle,54.04
demapper_eco,bench_llrs_per_cycle_after_backpressure,53.99
demapper_eco,bench_llrs_per_lane_cycle,4.504
demapper_eco,bench_set_change_cycles,81
demapper_eco,cell_area_um2,6074.19
demapper_eco,core_area_um2,79572.6
demapper_eco,die_area_um2,99419.4
demapper_eco,excepted_endpoints,8
demapper_eco,exceptions,4
demapper_eco,hold_slack_ns,0.005997
demapper_eco,llrs_per_lane_cycle,4.50333
demapper_eco,max_delays_ns,1.111
demapper_eco,period_ns,1.111
demapper_eco,power_mw,286.782
demapper_eco,setup_slack_ns,0.097713
demapper_eco,synth_cells,28377
demapper_eco,timed_endpoints,38176
demapper_eco,wire_length_um,630806
engine,bench_cycles,1022
engine,bench_lanes,12
engine,bench_llrs_per_cycle,54.04
engine,bench_llrs_per_cycle_after_backpressure,53.99
engine,bench_llrs_per_lane_cycle,4.504
engine,bench_set_change_cycles,81
engine,cell_area_um2,3526.2
engine,core_area_um2,17126.8
engine,die_area_um2,17697.2
engine,excepted_endpoints,0
engine,exceptions,2
engine,hold_slack_ns,0.007631
engine,period_ns,1.111
engine,power_mw,61.3712
engine,setup_slack_ns,0.151189
engine,synth_cells,18814
engine,timed_endpoints,21901
engine,wire_length_um,185717
engine_1g,bench_cycles,1022
engine_1g,bench_lanes,12
engine_1g,bench_llrs_per_cycle,54.04
engine_1g,bench_llrs_per_cycle_after_backpressure,53.99
engine_1g,bench_llrs_per_lane_cycle,4.504
engine_1g,bench_set_change_cycles,81
engine_1g,cell_area_um2,3538.58
engine_1g,core_area_um2,17126.8
engine_1g,die_area_um2,17697.2
engine_1g,excepted_endpoints,0
engine_1g,exceptions,2
engine_1g,hold_slack_ns,0.006752
engine_1g,period_ns,1
engine_1g,power_mw,25.2888
engine_1g,setup_slack_ns,0.102213
engine_1g,synth_cells,18947
engine_1g,timed_endpoints,21924
engine_1g,wire_length_um,187238
engine_1g_eco,bench_cycles,1022
engine_1g_eco,bench_lanes,12
engine_1g_eco,bench_llrs_per_cycle,54.04
engine_1g_eco,bench_llrs_per_cycle_after_backpressure,53.99
engine_1g_eco,bench_llrs_per_lane_cycle,4.504
engine_1g_eco,bench_set_change_cycles,81
engine_1g_eco,cell_area_um2,3538.58
engine_1g_eco,core_area_um2,17126.8
engine_1g_eco,die_area_um2,17697.2
engine_1g_eco,excepted_endpoints,0
engine_1g_eco,exceptions,2
engine_1g_eco,hold_slack_ns,0.00711
engine_1g_eco,period_ns,1
engine_1g_eco,power_mw,25.306
engine_1g_eco,setup_slack_ns,0.102213
engine_1g_eco,synth_cells,18925
engine_1g_eco,timed_endpoints,21924
engine_1g_eco,wire_length_um,189611
engine_eco,bench_cycles,1022
engine_eco,bench_lanes,12
engine_eco,bench_llrs_per_cycle,54.04
engine_eco,bench_llrs_per_cycle_after_backpressure,53.99
engine_eco,bench_llrs_per_lane_cycle,4.504
engine_eco,bench_set_change_cycles,81
engine_eco,cell_area_um2,3531.89
engine_eco,core_area_um2,17126.8
engine_eco,die_area_um2,17697.2
engine_eco,excepted_endpoints,0
engine_eco,exceptions,2
engine_eco,hold_slack_ns,0.00742
engine_eco,period_ns,1.111
engine_eco,power_mw,61.3832
engine_eco,setup_slack_ns,0.151189
engine_eco,synth_cells,18948
engine_eco,timed_endpoints,21901
engine_eco,wire_length_um,188090
