name,figure,value
stx,bench_column_cycles,2048
stx,cell_area_um2,703572
stx,core_area_um2,6.72655e+06
stx,die_area_um2,6.96331e+06
stx,excepted_endpoints,54
stx,exceptions,6
stx,hold_slack_ns,0.049941
stx,max_delays_ns,12.66
stx,period_ns,12.66
stx,power_mw,138.544
stx,setup_slack_ns,0.340208
stx,synth_cells,79195
stx,timed_endpoints,45125
stx,wire_length_um,3.54469e+06
stx_eco,bench_column_cycles,2048
stx_eco,cell_area_um2,704424
stx_eco,core_area_um2,6.72655e+06
stx_eco,die_area_um2,6.96331e+06
stx_eco,eco_changed_pct,0.165744
stx_eco,excepted_endpoints,54
stx_eco,exceptions,6
stx_eco,hold_slack_ns,0.033681
stx_eco,max_delays_ns,12.66
stx_eco,period_ns,12.66
stx_eco,power_mw,138.595
stx_eco,setup_slack_ns,0.33908
stx_eco,synth_cells,79195
stx_eco,timed_endpoints,45125
stx_eco,wire_length_um,3.54555e+06
