name,figure,value
bfu,bench_cycles,10375
bfu,bench_cycles_per_result,4
bfu,cell_area_um2,6260.13
bfu,core_area_um2,334983
bfu,die_area_um2,337663
bfu,excepted_endpoints,80
bfu,exceptions,3
bfu,hold_slack_ns,-0.1303
bfu,period_ns,0.9
bfu,power_mw,459.213
bfu,setup_slack_ns,-0.019025
bfu,synth_cells,17746
bfu,timed_endpoints,44020
bfu,wire_length_um,1.07361e+06
bfu_lane,bench_cycles,10375
bfu_lane,bench_cycles_per_result,4
bfu_lane,cell_area_um2,9645.57
bfu_lane,core_area_um2,34927
bfu_lane,die_area_um2,35739.3
bfu_lane,excepted_endpoints,0
bfu_lane,exceptions,1
bfu_lane,hold_slack_ns,0.007354
bfu_lane,period_ns,0.9
bfu_lane,power_mw,56.5385
bfu_lane,setup_slack_ns,0.007465
bfu_lane,synth_cells,48116
bfu_lane,timed_endpoints,44734
bfu_lane,wire_length_um,1.20072e+06
