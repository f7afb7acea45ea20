name,figure,value
cpe_part,bench_fast_loop_cycles,31
cpe_part,bench_lanes,4
cpe_part,bench_reestimate_cycles,16
cpe_part,cell_area_um2,8488.13
cpe_part,core_area_um2,15328
cpe_part,die_area_um2,22495
cpe_part,excepted_endpoints,0
cpe_part,exceptions,2
cpe_part,hold_slack_ns,0.008072
cpe_part,period_ns,0.952
cpe_part,power_mw,79.5255
cpe_part,setup_slack_ns,0.022685
cpe_part,synth_cells,50467
cpe_part,timed_endpoints,37766
cpe_part,wire_length_um,259420
cpe_part_1100,bench_fast_loop_cycles,31
cpe_part_1100,bench_lanes,4
cpe_part_1100,bench_reestimate_cycles,16
cpe_part_1100,cell_area_um2,8652.49
cpe_part_1100,core_area_um2,15328
cpe_part_1100,die_area_um2,22495
cpe_part_1100,excepted_endpoints,0
cpe_part_1100,exceptions,2
cpe_part_1100,hold_slack_ns,0.008937
cpe_part_1100,period_ns,0.909
cpe_part_1100,power_mw,62.7122
cpe_part_1100,setup_slack_ns,0.004477
cpe_part_1100,synth_cells,50595
cpe_part_1100,timed_endpoints,37830
cpe_part_1100,wire_length_um,268664
cpe_part_l2,bench_fast_loop_cycles,31
cpe_part_l2,bench_lanes,2
cpe_part_l2,bench_reestimate_cycles,32
cpe_part_l2,cell_area_um2,5203.12
cpe_part_l2,core_area_um2,16886.6
cpe_part_l2,die_area_um2,17457.8
cpe_part_l2,excepted_endpoints,0
cpe_part_l2,exceptions,2
cpe_part_l2,hold_slack_ns,0.010208
cpe_part_l2,period_ns,0.952
cpe_part_l2,power_mw,43.1664
cpe_part_l2,setup_slack_ns,0.024659
cpe_part_l2,synth_cells,29973
cpe_part_l2,timed_endpoints,24834
cpe_part_l2,wire_length_um,203548
cpe_top,bench_fast_loop_cycles,31
cpe_top,bench_lanes,4
cpe_top,bench_reestimate_cycles,16
cpe_top,cell_area_um2,5827.49
cpe_top,core_area_um2,144055
cpe_top,die_area_um2,145800
cpe_top,excepted_endpoints,0
cpe_top,exceptions,2
cpe_top,hold_slack_ns,0.00861
cpe_top,lane_rate,64
cpe_top,period_ns,0.952
cpe_top,power_mw,359.059
cpe_top,setup_slack_ns,0.050714
cpe_top,synth_cells,23050
cpe_top,timed_endpoints,31356
cpe_top,wire_length_um,1.00728e+06
cpe_top_1100,bench_fast_loop_cycles,31
cpe_top_1100,bench_lanes,4
cpe_top_1100,bench_reestimate_cycles,16
cpe_top_1100,cell_area_um2,6121.97
cpe_top_1100,core_area_um2,144055
cpe_top_1100,die_area_um2,145800
cpe_top_1100,excepted_endpoints,0
cpe_top_1100,exceptions,2
cpe_top_1100,hold_slack_ns,0.007789
cpe_top_1100,lane_rate,64
cpe_top_1100,period_ns,0.909
cpe_top_1100,power_mw,285.05
cpe_top_1100,setup_slack_ns,0.023998
cpe_top_1100,synth_cells,23323
cpe_top_1100,timed_endpoints,31380
cpe_top_1100,wire_length_um,1.00686e+06
cpe_top_eco1,bench_fast_loop_cycles,31
cpe_top_eco1,bench_lanes,4
cpe_top_eco1,bench_reestimate_cycles,16
cpe_top_eco1,cell_area_um2,5827.49
cpe_top_eco1,core_area_um2,144055
cpe_top_eco1,die_area_um2,145800
cpe_top_eco1,excepted_endpoints,0
cpe_top_eco1,exceptions,2
cpe_top_eco1,hold_slack_ns,0.00861
cpe_top_eco1,lane_rate,64
cpe_top_eco1,period_ns,0.952
cpe_top_eco1,power_mw,359.058
cpe_top_eco1,setup_slack_ns,0.050719
cpe_top_eco1,synth_cells,23048
cpe_top_eco1,timed_endpoints,31356
cpe_top_eco1,wire_length_um,1.00737e+06
cpe_top_eco2,bench_fast_loop_cycles,31
cpe_top_eco2,bench_lanes,4
cpe_top_eco2,bench_reestimate_cycles,16
cpe_top_eco2,cell_area_um2,5827.49
cpe_top_eco2,core_area_um2,144055
cpe_top_eco2,die_area_um2,145800
cpe_top_eco2,excepted_endpoints,0
cpe_top_eco2,exceptions,2
cpe_top_eco2,hold_slack_ns,0.00861
cpe_top_eco2,lane_rate,64
cpe_top_eco2,period_ns,0.952
cpe_top_eco2,power_mw,359.058
cpe_top_eco2,setup_slack_ns,0.05072
cpe_top_eco2,synth_cells,22974
cpe_top_eco2,timed_endpoints,31356
cpe_top_eco2,wire_length_um,1.00743e+06
cpe_top_l2,bench_fast_loop_cycles,31
cpe_top_l2,bench_lanes,2
cpe_top_l2,bench_reestimate_cycles,32
cpe_top_l2,cell_area_um2,6246.86
cpe_top_l2,core_area_um2,118623
cpe_top_l2,die_area_um2,120207
cpe_top_l2,excepted_endpoints,0
cpe_top_l2,exceptions,2
cpe_top_l2,hold_slack_ns,0.00918
cpe_top_l2,lane_rate,64
cpe_top_l2,period_ns,0.952
cpe_top_l2,power_mw,204.069
cpe_top_l2,setup_slack_ns,0.014026
cpe_top_l2,synth_cells,23016
cpe_top_l2,timed_endpoints,30612
cpe_top_l2,wire_length_um,925384
