name,figure,value
stx,bench_column_cycles,2048
stx,cell_area_um2,724729
stx,core_area_um2,6.72655e+06
stx,die_area_um2,6.96331e+06
stx,excepted_endpoints,4
stx,exceptions,6
stx,hold_slack_ns,0.050185
stx,max_delays_ns,12.66
stx,period_ns,12.66
stx,power_mw,139.426
stx,setup_slack_ns,0.591196
stx,synth_cells,79077
stx,timed_endpoints,45304
stx,wire_length_um,3.60522e+06
stx_eco,bench_column_cycles,2048
stx_eco,cell_area_um2,725254
stx_eco,core_area_um2,6.72655e+06
stx_eco,die_area_um2,6.96331e+06
stx_eco,eco_changed_pct,0.132409
stx_eco,excepted_endpoints,4
stx_eco,exceptions,6
stx_eco,hold_slack_ns,0.030122
stx_eco,max_delays_ns,12.66
stx_eco,period_ns,12.66
stx_eco,power_mw,139.457
stx_eco,setup_slack_ns,0.590447
stx_eco,synth_cells,79077
stx_eco,timed_endpoints,45304
stx_eco,wire_length_um,3.6056e+06
