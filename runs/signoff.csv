name,figure,value
stx,bench_column_cycles,2048
stx,cell_area_um2,695602
stx,core_area_um2,6.62726e+06
stx,die_area_um2,6.86218e+06
stx,excepted_endpoints,54
stx,exceptions,6
stx,hold_slack_ns,-0.084056
stx,max_delays_ns,12.66
stx,period_ns,12.66
stx,power_mw,137.566
stx,setup_slack_ns,0.715538
stx,synth_cells,79695
stx,timed_endpoints,44401
stx,wire_length_um,3.52753e+06
stx_eco,bench_column_cycles,2048
stx_eco,cell_area_um2,699587
stx_eco,core_area_um2,6.62726e+06
stx_eco,die_area_um2,6.86218e+06
stx_eco,eco_changed_pct,0.449868
stx_eco,excepted_endpoints,54
stx_eco,exceptions,6
stx_eco,hold_slack_ns,-0.1022
stx_eco,max_delays_ns,12.66
stx_eco,period_ns,12.66
stx_eco,power_mw,137.621
stx_eco,setup_slack_ns,0.701538
stx_eco,synth_cells,79695
stx_eco,timed_endpoints,44401
stx_eco,wire_length_um,3.52953e+06
