name,figure,value
ckd_part,bench_codewords_per_kcycle,8000
ckd_part,cell_area_um2,3865.7
ckd_part,core_area_um2,8395.05
ckd_part,die_area_um2,8419.78
ckd_part,excepted_endpoints,0
ckd_part,exceptions,4
ckd_part,hold_slack_ns,0.009469
ckd_part,period_ns,1.111
ckd_part,power_mw,12.6626
ckd_part,setup_slack_ns,0.065171
ckd_part,synth_cells,15858
ckd_part,timed_endpoints,27022
ckd_part,wire_length_um,226506
ckd_top,bench_codewords_per_kcycle,8000
ckd_top,cell_area_um2,4100.33
ckd_top,core_area_um2,85446.3
ckd_top,die_area_um2,86866.9
ckd_top,excepted_endpoints,5646
ckd_top,exceptions,20
ckd_top,hold_slack_ns,0.009999
ckd_top,max_delays_ns,11.111
ckd_top,period_ns,1.111
ckd_top,power_mw,107.088
ckd_top,setup_slack_ns,0.044281
ckd_top,synth_cells,18581
ckd_top,timed_endpoints,38652
ckd_top,wire_length_um,491608
ckd_top_eco1,bench_codewords_per_kcycle,8000
ckd_top_eco1,cell_area_um2,4276.91
ckd_top_eco1,core_area_um2,85446.3
ckd_top_eco1,die_area_um2,86866.9
ckd_top_eco1,excepted_endpoints,5646
ckd_top_eco1,exceptions,20
ckd_top_eco1,hold_slack_ns,0.000899
ckd_top_eco1,max_delays_ns,11.25
ckd_top_eco1,period_ns,1.25
ckd_top_eco1,power_mw,101.24
ckd_top_eco1,setup_slack_ns,0.050081
ckd_top_eco1,synth_cells,18676
ckd_top_eco1,timed_endpoints,38652
ckd_top_eco1,wire_length_um,508317
