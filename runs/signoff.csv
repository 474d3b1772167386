name,figure,value
ipm,bench_frame_cycles,30157
ipm,bench_idle_end_ns,35958
ipm,bench_idle_start_ns,1104
ipm,cell_area_um2,912885
ipm,core_area_um2,4.55955e+06
ipm,die_area_um2,4.65453e+06
ipm,excepted_endpoints,2998
ipm,exceptions,10
ipm,hold_slack_ns,0.036212
ipm,max_delays_ns,66.0868
ipm,period_ns,8.6956
ipm,power_mw,33.0171
ipm,setup_slack_ns,0.039336
ipm,synth_cells,52941
ipm,timed_endpoints,26909
ipm,wire_length_um,3.52654e+06
ipm_eco,bench_frame_cycles,30157
ipm_eco,bench_idle_end_ns,35958
ipm_eco,bench_idle_start_ns,1104
ipm_eco,cell_area_um2,902706
ipm_eco,core_area_um2,4.55955e+06
ipm_eco,die_area_um2,4.65453e+06
ipm_eco,excepted_endpoints,2282
ipm_eco,exceptions,10
ipm_eco,hold_slack_ns,0.048642
ipm_eco,max_delays_ns,66.0868
ipm_eco,period_ns,8.6956
ipm_eco,power_mw,33.0591
ipm_eco,setup_slack_ns,0.1235
ipm_eco,synth_cells,52220
ipm_eco,timed_endpoints,26910
ipm_eco,wire_length_um,3.5182e+06
