run,commit or state,stage reached,WNS (ns),TNS (ns),worst hold (ns),overflow,DRC count,cell area (um2),utilization (%),cells
flow_bringup,temporary netlist in a scratch folder (not a design figure),place,n/a,n/a,n/a,n/a,not run,n/a,45.15,19097
place_first,6b92256 RTL with the first committed flow,place,1.289,0.000,0.067,0,not run,677079,44.96,87988
place_second,7a77bb5,place,1.238,0.000,0.060,0,not run,see report,44.96,87988
