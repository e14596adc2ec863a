name,figure,value
cce_slice,bench_fast_decrease_cycles,15
cce_slice,bench_records_per_cycle,15.977
cce_slice,bench_records_per_cycle_rate_period_0,15.981
cce_slice,bench_records_per_cycle_rate_period_0_scan_3,15.794
cce_slice,cell_area_um2,8341.84
cce_slice,core_area_um2,17314.6
cce_slice,die_area_um2,17890.7
cce_slice,excepted_endpoints,0
cce_slice,exceptions,2
cce_slice,hold_slack_ns,0.013254
cce_slice,period_ns,0.769
cce_slice,power_mw,127.364
cce_slice,setup_slack_ns,0.009912
cce_slice,synth_cells,38343
cce_slice,timed_endpoints,46424
cce_slice,wire_length_um,338887
cce_slice_eco,bench_fast_decrease_cycles,15
cce_slice_eco,bench_records_per_cycle,15.976
cce_slice_eco,bench_records_per_cycle_rate_period_0,15.979
cce_slice_eco,bench_records_per_cycle_rate_period_0_scan_3,15.669
cce_slice_eco,cell_area_um2,8341.83
cce_slice_eco,core_area_um2,17314.6
cce_slice_eco,die_area_um2,17890.7
cce_slice_eco,excepted_endpoints,0
cce_slice_eco,exceptions,2
cce_slice_eco,hold_slack_ns,0.013254
cce_slice_eco,period_ns,0.74
cce_slice_eco,power_mw,131.445
cce_slice_eco,setup_slack_ns,0.006997
cce_slice_eco,synth_cells,38343
cce_slice_eco,timed_endpoints,46424
cce_slice_eco,wire_length_um,338890
cce_top,bench_fast_decrease_cycles,15
cce_top,bench_records_per_cycle,15.977
cce_top,bench_records_per_cycle_rate_period_0,15.981
cce_top,bench_records_per_cycle_rate_period_0_scan_3,15.794
cce_top,cell_area_um2,17041.6
cce_top,core_area_um2,256898
cce_top,die_area_um2,256898
cce_top,excepted_endpoints,320
cce_top,exceptions,9
cce_top,hold_slack_ns,0.003185
cce_top,max_delays_ns,22.7898
cce_top,period_ns,0.769
cce_top,power_mw,1064.25
cce_top,setup_slack_ns,0.014133
cce_top,synth_cells,76341
cce_top,timed_endpoints,61994
cce_top,wire_length_um,1.73457e+06
cce_top_eco,bench_fast_decrease_cycles,15
cce_top_eco,bench_records_per_cycle,15.976
cce_top_eco,bench_records_per_cycle_rate_period_0,15.979
cce_top_eco,bench_records_per_cycle_rate_period_0_scan_3,15.669
cce_top_eco,cell_area_um2,17047.8
cce_top_eco,core_area_um2,256898
cce_top_eco,die_area_um2,256898
cce_top_eco,excepted_endpoints,320
cce_top_eco,exceptions,9
cce_top_eco,hold_slack_ns,0.003142
cce_top_eco,max_delays_ns,22.7607
cce_top_eco,period_ns,0.74
cce_top_eco,power_mw,1098.11
cce_top_eco,setup_slack_ns,0.00775
cce_top_eco,synth_cells,76341
cce_top_eco,timed_endpoints,61994
cce_top_eco,wire_length_um,1.73473e+06
