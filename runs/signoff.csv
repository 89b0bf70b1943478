name,figure,value
stx,bench_column_cycles,2048
stx,cell_area_um2,704615
stx,core_area_um2,6.62726e+06
stx,die_area_um2,6.86218e+06
stx,excepted_endpoints,12
stx,exceptions,6
stx,hold_slack_ns,0.039608
stx,max_delays_ns,12.66
stx,period_ns,12.66
stx,power_mw,139.355
stx,setup_slack_ns,0.504734
stx,synth_cells,79195
stx,timed_endpoints,45104
stx,wire_length_um,3.58632e+06
stx_eco,bench_column_cycles,2048
stx_eco,cell_area_um2,703883
stx_eco,core_area_um2,6.62726e+06
stx_eco,die_area_um2,6.86218e+06
stx_eco,eco_changed_pct,0.199866
stx_eco,excepted_endpoints,12
stx_eco,exceptions,6
stx_eco,hold_slack_ns,0.02989
stx_eco,max_delays_ns,12.66
stx_eco,period_ns,12.66
stx_eco,power_mw,139.333
stx_eco,setup_slack_ns,0.68151
stx_eco,synth_cells,79195
stx_eco,timed_endpoints,45104
stx_eco,wire_length_um,3.58347e+06
