name,figure,value
cce_slice,bench_fast_decrease_cycles,15
cce_slice,bench_records_per_cycle,15.978
cce_slice,cell_area_um2,8273.61
cce_slice,core_area_um2,17314.6
cce_slice,die_area_um2,17890.7
cce_slice,excepted_endpoints,0
cce_slice,exceptions,2
cce_slice,hold_slack_ns,0.013306
cce_slice,period_ns,0.769
cce_slice,power_mw,127.588
cce_slice,setup_slack_ns,0.011382
cce_slice,synth_cells,37809
cce_slice,timed_endpoints,46194
cce_slice,wire_length_um,337382
