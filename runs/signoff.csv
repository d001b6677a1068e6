name,figure,value
vct,bench_passthrough_clocks,5.2
vct,bench_sync_cycles,504.38
vct,cell_area_um2,459301
vct,core_area_um2,3678863
vct,die_area_um2,3717277
vct,excepted_endpoints,3108
vct,exceptions,29
vct,hold_slack_ns,0.083089
vct,max_delays_ns,9
vct,multicycles,-1
vct,period_ns,7.0765
vct,power_mw,44.3999
vct,setup_slack_ns,0.030526
vct,synth_cells,15417
vct,timed_endpoints,22332
vct,wire_length_um,1982235
vct_eco,bench_passthrough_clocks,5.2
vct_eco,bench_sync_cycles,504.38
vct_eco,cell_area_um2,453800
vct_eco,core_area_um2,3678863
vct_eco,die_area_um2,3717277
vct_eco,excepted_endpoints,3511
vct_eco,exceptions,29
vct_eco,hold_slack_ns,0.058705
vct_eco,max_delays_ns,9
vct_eco,multicycles,-1
vct_eco,period_ns,7.0765
vct_eco,power_mw,55.7353
vct_eco,setup_slack_ns,0.01886
vct_eco,synth_cells,17411
vct_eco,timed_endpoints,23030
vct_eco,wire_length_um,2016429
vct_part,bench_passthrough_clocks,5.2
vct_part,bench_sync_cycles,504.38
vct_part,cell_area_um2,123241
vct_part,core_area_um2,622296
vct_part,die_area_um2,635809
vct_part,excepted_endpoints,8
vct_part,exceptions,6
vct_part,hold_slack_ns,0.080018
vct_part,max_delays_ns,7
vct_part,period_ns,7.0765
vct_part,power_mw,6.18405
vct_part,setup_slack_ns,0.273346
vct_part,synth_cells,4124
vct_part,timed_endpoints,6142
vct_part,wire_length_um,427653
