name,figure,value
pennar_jma,bench_snapshot_cycles,64
pennar_jma,cell_area_um2,19436.5
pennar_jma,core_area_um2,30935.8
pennar_jma,die_area_um2,31721.4
pennar_jma,excepted_endpoints,42748
pennar_jma,exceptions,15
pennar_jma,hold_slack_ns,0.010833
pennar_jma,max_delays_ns,10.709
pennar_jma,period_ns,0.709
pennar_jma,power_mw,190.099
pennar_jma,setup_slack_ns,0.003089
pennar_jma,synth_cells,107891
pennar_jma,timed_endpoints,106828
pennar_jma,wire_length_um,472338
pennar_jma_1600,bench_snapshot_cycles,64
pennar_jma_1600,cell_area_um2,19503.9
pennar_jma_1600,core_area_um2,30935.8
pennar_jma_1600,die_area_um2,31721.4
pennar_jma_1600,excepted_endpoints,42752
pennar_jma_1600,exceptions,15
pennar_jma_1600,hold_slack_ns,0.008823
pennar_jma_1600,max_delays_ns,10.625
pennar_jma_1600,period_ns,0.625
pennar_jma_1600,power_mw,212.172
pennar_jma_1600,setup_slack_ns,0.006181
pennar_jma_1600,synth_cells,107846
pennar_jma_1600,timed_endpoints,106834
pennar_jma_1600,wire_length_um,491663
pennar_jma_1_1_1,bench_snapshot_cycles,64
pennar_jma_1_1_1,cell_area_um2,19436.5
pennar_jma_1_1_1,core_area_um2,30935.8
pennar_jma_1_1_1,die_area_um2,31721.4
pennar_jma_1_1_1,excepted_endpoints,42748
pennar_jma_1_1_1,exceptions,15
pennar_jma_1_1_1,hold_slack_ns,0.008724
pennar_jma_1_1_1,max_delays_ns,10.709
pennar_jma_1_1_1,period_ns,0.709
pennar_jma_1_1_1,power_mw,190.1
pennar_jma_1_1_1,setup_slack_ns,0.003087
pennar_jma_1_1_1,synth_cells,107846
pennar_jma_1_1_1,timed_endpoints,106828
pennar_jma_1_1_1,wire_length_um,472415
pennar_jma_1_2_1,bench_snapshot_cycles,64
pennar_jma_1_2_1,cell_area_um2,19239.9
pennar_jma_1_2_1,core_area_um2,27777.1
pennar_jma_1_2_1,die_area_um2,28521.7
pennar_jma_1_2_1,excepted_endpoints,42748
pennar_jma_1_2_1,exceptions,15
pennar_jma_1_2_1,hold_slack_ns,0.009251
pennar_jma_1_2_1,max_delays_ns,10.709
pennar_jma_1_2_1,period_ns,0.709
pennar_jma_1_2_1,power_mw,189.936
pennar_jma_1_2_1,setup_slack_ns,0.002844
pennar_jma_1_2_1,synth_cells,107846
pennar_jma_1_2_1,timed_endpoints,106828
pennar_jma_1_2_1,wire_length_um,473317
pennar_jma_1_3_1,bench_snapshot_cycles,64
pennar_jma_1_3_1,cell_area_um2,19503.9
pennar_jma_1_3_1,core_area_um2,30935.8
pennar_jma_1_3_1,die_area_um2,31721.4
pennar_jma_1_3_1,excepted_endpoints,42752
pennar_jma_1_3_1,exceptions,15
pennar_jma_1_3_1,hold_slack_ns,0.008823
pennar_jma_1_3_1,max_delays_ns,10.625
pennar_jma_1_3_1,period_ns,0.625
pennar_jma_1_3_1,power_mw,212.181
pennar_jma_1_3_1,setup_slack_ns,0.006181
pennar_jma_1_3_1,synth_cells,107846
pennar_jma_1_3_1,timed_endpoints,106834
pennar_jma_1_3_1,wire_length_um,491663
pennar_jma_compact,bench_snapshot_cycles,64
pennar_jma_compact,cell_area_um2,19239.9
pennar_jma_compact,core_area_um2,27777.1
pennar_jma_compact,die_area_um2,28521.7
pennar_jma_compact,excepted_endpoints,42748
pennar_jma_compact,exceptions,15
pennar_jma_compact,hold_slack_ns,0.010004
pennar_jma_compact,max_delays_ns,10.709
pennar_jma_compact,period_ns,0.709
pennar_jma_compact,power_mw,189.935
pennar_jma_compact,setup_slack_ns,0.002844
pennar_jma_compact,synth_cells,107846
pennar_jma_compact,timed_endpoints,106828
pennar_jma_compact,wire_length_um,473317
pennar_jma_eco,bench_snapshot_cycles,64
pennar_jma_eco,cell_area_um2,19436.5
pennar_jma_eco,core_area_um2,30935.8
pennar_jma_eco,die_area_um2,31721.4
pennar_jma_eco,excepted_endpoints,42748
pennar_jma_eco,exceptions,15
pennar_jma_eco,hold_slack_ns,0.010833
pennar_jma_eco,max_delays_ns,10.709
pennar_jma_eco,period_ns,0.709
pennar_jma_eco,power_mw,190.1
pennar_jma_eco,setup_slack_ns,0.003087
pennar_jma_eco,synth_cells,107846
pennar_jma_eco,timed_endpoints,106828
pennar_jma_eco,wire_length_um,472415
