name,figure,value
stx,bench_column_cycles,2048
stx,cell_area_um2,696848
stx,core_area_um2,6.62726e+06
stx,die_area_um2,6.86218e+06
stx,excepted_endpoints,54
stx,exceptions,6
stx,hold_slack_ns,0.030775
stx,max_delays_ns,12.66
stx,period_ns,12.66
stx,power_mw,137.699
stx,setup_slack_ns,0.603032
stx,synth_cells,79696
stx,timed_endpoints,44405
stx,wire_length_um,3.56881e+06
stx_eco,bench_column_cycles,2048
stx_eco,cell_area_um2,697441
stx_eco,core_area_um2,6.62726e+06
stx_eco,die_area_um2,6.86218e+06
stx_eco,eco_changed_pct,0.132684
stx_eco,excepted_endpoints,54
stx_eco,exceptions,6
stx_eco,hold_slack_ns,0.024091
stx_eco,max_delays_ns,12.66
stx_eco,period_ns,12.66
stx_eco,power_mw,137.752
stx_eco,setup_slack_ns,0.618382
stx_eco,synth_cells,79696
stx_eco,timed_endpoints,44405
stx_eco,wire_length_um,3.56896e+06
