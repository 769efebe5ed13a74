name,figure,value
bfu,bench_cycles,10376
bfu,bench_cycles_per_result,4
bfu,cell_area_um2,6299.55
bfu,core_area_um2,297570
bfu,die_area_um2,300119
bfu,excepted_endpoints,84
bfu,exceptions,5
bfu,hold_slack_ns,0.007584
bfu,max_delays_ns,10.0216
bfu,period_ns,0.9
bfu,placed_cells_without_spares,28935
bfu,power_mw,450.096
bfu,setup_slack_ns,0.028149
bfu,synth_cells,18279
bfu,timed_endpoints,54706
bfu,wire_length_um,1.15443e+06
bfu,workload_power_mw,194.096
bfu_eco1,bench_cycles,10376
bfu_eco1,bench_cycles_per_result,4
bfu_eco1,cell_area_um2,6733.79
bfu_eco1,core_area_um2,297570
bfu_eco1,die_area_um2,300119
bfu_eco1,excepted_endpoints,80
bfu_eco1,exceptions,3
bfu_eco1,hold_slack_ns,0.009076
bfu_eco1,period_ns,0.9
bfu_eco1,power_mw,453.876
bfu_eco1,setup_slack_ns,0.019919
bfu_eco1,synth_cells,18378
bfu_eco1,timed_endpoints,44214
bfu_eco1,wire_length_um,1.06824e+06
bfu_lane,bench_cycles,10376
bfu_lane,bench_cycles_per_result,4
bfu_lane,cell_area_um2,8946.91
bfu_lane,core_area_um2,30268.6
bfu_lane,die_area_um2,31024.9
bfu_lane,excepted_endpoints,0
bfu_lane,exceptions,1
bfu_lane,hold_slack_ns,0.009731
bfu_lane,period_ns,0.9
bfu_lane,placed_cells_without_spares,53041
bfu_lane,power_mw,55.4688
bfu_lane,setup_slack_ns,0.021745
bfu_lane,synth_cells,45703
bfu_lane,timed_endpoints,51899
bfu_lane,wire_length_um,895957
bfu_lane,workload_power_mw,23.4688
bfu_lane_r12,bench_cycles,10376
bfu_lane_r12,bench_cycles_per_result,4
bfu_lane_r12,cell_area_um2,9182.54
bfu_lane_r12,core_area_um2,30268.6
bfu_lane_r12,die_area_um2,31024.9
bfu_lane_r12,excepted_endpoints,0
bfu_lane_r12,exceptions,1
bfu_lane_r12,hold_slack_ns,0.009756
bfu_lane_r12,period_ns,0.9
bfu_lane_r12,power_mw,55.8871
bfu_lane_r12,setup_slack_ns,0.020692
bfu_lane_r12,synth_cells,45798
bfu_lane_r12,timed_endpoints,42386
bfu_lane_r12,wire_length_um,899968
bfu_r12,bench_cycles,10376
bfu_r12,bench_cycles_per_result,4
bfu_r12,cell_area_um2,6770.27
bfu_r12,core_area_um2,297570
bfu_r12,die_area_um2,300119
bfu_r12,excepted_endpoints,80
bfu_r12,exceptions,3
bfu_r12,hold_slack_ns,0.009108
bfu_r12,period_ns,0.9
bfu_r12,power_mw,453.884
bfu_r12,setup_slack_ns,0.019918
bfu_r12,synth_cells,18378
bfu_r12,timed_endpoints,44214
bfu_r12,wire_length_um,1.0685e+06
bfu_r13,bench_cycles,10376
bfu_r13,bench_cycles_per_result,4
bfu_r13,cell_area_um2,6770.27
bfu_r13,core_area_um2,297570
bfu_r13,die_area_um2,300119
bfu_r13,excepted_endpoints,80
bfu_r13,exceptions,3
bfu_r13,hold_slack_ns,0.009048
bfu_r13,period_ns,0.9
bfu_r13,power_mw,453.885
bfu_r13,setup_slack_ns,0.005395
bfu_r13,synth_cells,18361
bfu_r13,timed_endpoints,44214
bfu_r13,wire_length_um,1.06899e+06
