run,commit or state,stage reached,WNS (ns),TNS (ns),worst hold (ns),overflow,DRC count,cell area (um2),utilization (%),cells
flow_bringup,temporary netlist in a scratch folder (not a design figure),place,n/a,n/a,n/a,n/a,not run,n/a,45.15,19097
place_first,6b92256 RTL with the first committed flow,place,1.289,0.000,0.067,0,not run,677079,44.96,87988
place_second,7a77bb5,place,1.238,0.000,0.060,0,not run,see report,44.96,87988
backend_bringup,earlier placement in a scratch folder (back end scripts under development),detailed route iteration 2 (stopped),-0.578,-1.931,0.019,0,47013 router violations after iteration 1,2917072 (design area with taps and macros),44 (whole core),95247
backend_first,committed RTL and front end with the back end scripts of the working tree,detailed route (running),0.289,0.000,0.030,0,19087 router violations after iteration 3,2919540 (design area with taps and macros),44 (whole core),95734
route_layers,global route alone on the first placement (scratch),global route,n/a,n/a,n/a,123 to 363 (heavier reductions),not run,n/a,n/a,n/a
release_first,29ab490 (stages up to global placement on da4a9f4 with the same inputs),detailed route iteration 36 (stopped),0.906,0.000,0.030,0,66 router violations after iteration 35,2924161 (design area with taps and macros at global route),44.08 placed (floorplan check),95794 (without taps; 5171 diodes)
release_resume,4db3d28 (stages up to the tree from release_first),detailed route iteration 18 (stopped),0.906 at global route,0.000,0.030,0,806 router violations after iteration 17,n/a,44.08 placed,n/a
release_second,a05e54d (synthesis to power grid on ef5152d with the same inputs),SIGNOFF FAIL,-3.255 (sign-off),-604.1 (finish),-0.147 (sign-off; fast corner),0,60 router violations,728288 (sign-off cell area),44.85 routed (floorplan check),94875 (without taps or fill)
release_third,da1a308 (synthesis to global placement copied from release_second; same inputs),SIGNOFF FAIL,-3.186 (sign-off),n/a,-0.192 (sign-off; typical corner),0,4 router violations (one net),727810 (sign-off cell area),44.84 routed (floorplan check),94827 (without taps or fill)
release_fourth,f3c5b84 (synthesis to global placement copied from release_second; same inputs),SIGNOFF FAIL,0.095 (sign-off),n/a,-0.081 (sign-off; shift mode; functional hold met),0,0 router violations,756160 (sign-off cell area),45.28 routed (floorplan check),95347 (without taps or fill)
release_fifth,ea1bd2b tree (started from a clean clone of ecf0213; later commits touch no stage input),SIGNOFF FAIL,0.619 (sign-off),0.000 (finish),-0.101 (sign-off; ss; one SCD endpoint),0,0 router violations; sign-off DRC 386 (nwell.2a),704587 (sign-off cell area),45.52 routed (floorplan check),86702 (without taps or fill)
release_region_gaps,95f0ab1 (clean clone; stopped in detailed route to free the cores),route (stopped),-0.092 (global route),n/a,0.031 (global route; fast),0,not reached,n/a,n/a,n/a
release_sixth,dff35f4 (synthesis to placement copied from release_fifth; same inputs),SIGNOFF FAIL,0.716 (sign-off),0.000 (finish),-0.084 (sign-off; tt; one endpoint),0,0 router violations; sign-off DRC clean,695602 (sign-off cell area),45.38 routed (floorplan check),86467 (without taps or fill)
eco_first,ECO on release_fifth's final database (flow/eco.tcl of dff35f4),SIGNOFF FAIL (stx_eco; rtl only),0.614 (sign-off),0.000 (sign-off),0.029 (sign-off; 60 ps),0,1 router marker (met4 short); sign-off DRC clean,708618 (sign-off cell area),n/a,86702 + 203 added (364 changed; 0.42 %)
eco_second,ECO on release_sixth's final database (dff35f4),SIGNOFF FAIL (stx_eco; rtl and slack),0.702 (sign-off),0.000 (sign-off),-0.102 (sign-off; tt; one endpoint),0,1 router marker (met3 spacing at the keep-out edge); sign-off DRC clean,699587 (sign-off cell area),n/a,86467 + 225 added (389 changed; 0.45 %)
release_seventh,3db8735 (clean clone; make ci beside it until 21:37),SIGNOFF FAIL,0.628 (sign-off),0.000 (finish),-0.010 (sign-off; ff; one SCD endpoint),0,6 router markers (met4 spacing at the keep-out's east edge); sign-off DRC 24 at clk_core's root buffer (flipped row),694051 (sign-off cell area),45.36 routed (floorplan check),86443 (placed cells)
release_eighth,"7e060ab (tree on; synthesis to placement from release_seventh and scan from 3845e3c, same inputs)",SIGNOFF PASS,0.603 (sign-off),0.000 (sign-off),0.031 (sign-off; ff),0,0 router violations; sign-off DRC clean,696848 (sign-off cell area),43.52 over the core (sign-off); routed figure in check_final,86649 (placed cells)
eco_third,ECO on release_eighth's final database (7e060ab),SIGNOFF PASS (stx_eco),0.618 (sign-off),0.000 (sign-off),0.024 (sign-off; ff; 60 ps),0,0 router violations; sign-off DRC clean,697441 (sign-off cell area),n/a,86649 + 23 added (101 changed; 0.12 %)
release_ninth,"28c8f3d (clean clone, empty build; synthesis to the tree on 295b192, same inputs)",SIGNOFF FAIL (slack: one hold endpoint),0.544 (sign-off),0.000 (sign-off),-0.005 (sign-off; ff; one SCD endpoint),0,0 router violations; sign-off DRC clean,702960 (sign-off cell area),45.50 routed (floorplan check),86496 (placed cells)
eco_fourth,ECO on release_ninth's final database (28c8f3d),SIGNOFF FAIL (stx_eco: electrical; 11 pins over 1.0 ns),0.682 (sign-off),0.000 (sign-off),0.030 (sign-off; ff; 60 ps),0,0 router violations; sign-off DRC clean,703883 (sign-off cell area),n/a,86496 + 62 added (147 changed; 0.17 %)
release_tenth,"a1f720a (clean clone, empty build; checkout fast-forwarded from 28c8f3d before global routing)",SIGNOFF PASS (stx); floorplan check fails (45.53 %),0.505 (sign-off),0.000 (sign-off),0.040 (sign-off; ff),0,0 router violations; sign-off DRC clean,704615 (sign-off cell area),45.53 routed (floorplan check; limit 45.5),86689 (placed cells)
release_eleventh,"023cebc (clean clone, empty build, one commit)",SIGNOFF FAIL (stx: routing; drc; lvs; one met4 short and one met4 spacing violation); floorplan check passes (44.86 %),0.075 (sign-off),0.000 (sign-off),0.034 (sign-off; ff),0,3 sign-off routing violations on 2 spots; 15 router markers,704026 (sign-off cell area),44.86 routed (floorplan check),86506 (standard cells without taps and fill)
eco_fifth,ECO on release_eleventh's final database (023cebc),"SIGNOFF FAIL (stx_eco: routing; drc; lvs as the base; electrical open: irq port 1.027 ns)",0.484 (sign-off),0.000 (sign-off),0.032 (sign-off; ff; 60 ps),0,base's 2 spots remain,704591 (sign-off cell area),n/a,86506 + 24 added (98 changed; 0.11 %)
eco_trial_ports,"f567138 ECO on release_eleventh's final database (scratch folder; base not rebuilt)",ECO routed and extracted; sign-off electrical only: passes (fails only on its stale pending row),0.545 (flow; ss),0.000 (flow),0.032 (flow; ff; 60 ps),n/a,base's 2 spots remain (6 router markers),n/a,n/a,86506 + 35 added (103 changed; 0.12 %)
release_twelfth,"f567138 (clean clone, empty build) to route; b3a5ea3 from finish on a copy of that build (same stage hashes)",SIGNOFF PASS (stx),0.340 (sign-off),0.000 (sign-off),0.050 (sign-off; ff),0,0 sign-off routing violations (6 router markers on one pin notch filled at finish),703572 (sign-off cell area),44.86 routed (floorplan check),86828 (standard cells without taps and fill)
eco_sixth,ECO on release_twelfth's final database (b3a5ea3),SIGNOFF PASS (stx_eco),0.339 (sign-off),0.000 (sign-off),0.034 (sign-off; ff; 60 ps),0,0 (sign-off routing; router markers 0),704424 (sign-off cell area),n/a,86828 + 53 added (136 changed; 0.16 %)
release_thirteenth,"0a07cea (clean clone, empty build, one commit, whole make signoff)",SIGNOFF PASS (stx); --release PASS,0.340 (sign-off),0.000 (sign-off),0.050 (sign-off; ff),0,0 sign-off routing violations (6 router markers on one pin notch filled at finish),703572 (sign-off cell area),44.86 routed (floorplan check),86828 (standard cells without taps and fill)
eco_seventh,ECO on release_thirteenth's final database (0a07cea; same make signoff),SIGNOFF PASS (stx_eco),0.339 (sign-off),0.000 (sign-off),0.034 (sign-off; ff; 60 ps),0,0 (sign-off routing; router markers 0),704424 (sign-off cell area),n/a,86828 + 53 added (136 changed; 0.16 %)
release_fourteenth,"12c8421 (clean clone, empty build, whole make signoff)",scan: stopped (RSZ-3006 on a kept output buffer),0.296 (placement estimate),0.000 (placement estimate),0.052 (placement estimate),0 (placement global route),not run,n/a,n/a,n/a
release_fourteenth_trial,12c8421 with the pin nets kept in global placement (hand-changed clone; not a release state),route: stopped by hand; global route passed after freeing the pin nets around antenna repair,-0.042 (global route; ss),n/a,0.272 (global route; ss),0,not run,n/a,n/a,87587 (cells at global route)
release_fifteenth,"91bbdae (clean clone, empty build) to the tree; global route restarted on 23dc80d, b4916c7, 30355fc, 9075460 and c46aaf7 (same stage hashes before it)",SIGNOFF FAIL (stx) on slack (hold) alone; 28 checks pass,0.149 (sign-off),0.000 (sign-off),-0.106 (sign-off; ss); -0.057 (ff),at most 2 congested gcells (global route reports),10 router markers on one same-net notch filled at finish; sign-off routing passes,718464 (sign-off cell area),45.09 routed (floorplan check),88525 (standard cells without taps and fill)
eco_eighth,ECO on release_fifteenth's final database (c46aaf7; same make signoff),ECO routed; its sign-off not ended at the session's stop,n/a,n/a,0.031 (flow; ff; 60 ps); shift 0.008,n/a,n/a,n/a,n/a,88525 + 26 added (118 changed; 0.13 %); 0 of 867 spares changed
release_sixteenth,"0161eb2 (clean clone, empty build) through detailed routing; started again on 40319b9 from route_hold (same stage hashes before it)",SIGNOFF PASS stx (29 checks) and stx_eco (30 checks); own checks pass,0.177 (sign-off),0.000 (sign-off),0.052 (sign-off; ff); 0.094 (ss),at most 2 congested gcells (global route reports),2 router markers on one same-net notch filled at finish; sign-off routing passes,718995 (sign-off cell area),45.09 routed (floorplan check),88569 (standard cells without taps and fill)
eco_ninth,ECO on release_sixteenth's final database (40319b9; same make signoff),SIGNOFF PASS stx_eco (30 checks),0.173 (sign-off),0.000 (sign-off),0.029 (sign-off; ff; 60 ps),n/a,0 (sign-off routing),719554 (sign-off cell area),n/a,88569 + 14 added (sign-off eco_changed_pct 0.140 %); 0 of 867 spares changed
release_seventeenth,"58ebccc (clean clone, empty build, whole make signoff; release 1.1)",SIGNOFF PASS stx (30 checks) and stx_eco (31 checks); --release PASS on both (31 and 32); own checks pass,0.177 (sign-off),0.000 (sign-off),0.052 (sign-off; ff); 0.094 (ss),at most 2 congested gcells (global route reports),2 router markers on one same-net notch filled at finish; sign-off routing passes,718995 (sign-off cell area),45.09 routed (floorplan check),88569 (standard cells without taps and fill)
eco_tenth,ECO on release_seventeenth's final database (58ebccc; same make signoff),SIGNOFF PASS stx_eco (31 checks); --release PASS (32),0.173 (sign-off),0.000 (sign-off),0.029 (sign-off; ff; 60 ps),n/a,0 (sign-off routing),719554 (sign-off cell area),n/a,88569 + 14 added (sign-off eco_changed_pct 0.140 %); 0 of 867 spares changed
release_eighteenth,"working commit with 9f71232's rtl and flow (clean clone, empty build; views for 7b42893)",SIGNOFF FAIL stx (29 passed) and stx_eco (30 passed) on rebuilt alone (release 1.1's views); four-state check of 1.1 fails on irq,0.673 (sign-off),0.000 (sign-off),0.052 (sign-off; ff); 0.117 (ss),"0 (global route, no GRT-0232)",2 router markers on one same-net notch filled at finish; sign-off routing passes,717317 (sign-off cell area),45.07 routed (floorplan check),87868 (standard cells without taps and fill)
eco_eleventh,ECO on release_eighteenth's final database (same make signoff),SIGNOFF FAIL stx_eco on rebuilt alone; own locked limits pass,0.673 (sign-off),0.000 (sign-off),0.030 (sign-off; ff; 60 ps),n/a,0 (sign-off routing),717842 (sign-off cell area),n/a,87868 + 12 added (sign-off eco_changed_pct 0.154 %); 0 of 867 spares changed
release_nineteenth,"7b42893 (clean clone, empty build, whole make signoff; release 1.2)",SIGNOFF PASS stx (30 checks) and stx_eco (31 checks); --release PASS on both (31 and 32); own checks pass,0.673 (sign-off),0.000 (sign-off),0.052 (sign-off; ff); 0.117 (ss),"0 (global route, no GRT-0232)",2 router markers on one same-net notch filled at finish; sign-off routing passes,717317 (sign-off cell area),45.07 routed (floorplan check),87868 (standard cells without taps and fill)
eco_twelfth,ECO on release_nineteenth's final database (7b42893; same make signoff),"SIGNOFF PASS stx_eco (31 checks, own locked limits); --release PASS (32)",0.673 (sign-off),0.000 (sign-off),0.030 (sign-off; ff; 60 ps),n/a,0 (sign-off routing),717842 (sign-off cell area),n/a,87868 + 12 added (sign-off eco_changed_pct 0.154 %); 0 of 867 spares changed
rebuild_86690a1,"86690a1 (release 1.2's RTL and flow) rebuilt from an empty build folder to finish; ECO stopped unfinished",finish; GDS antenna check fails (66 nets over the limit),not measured,not measured,not measured,"0 (global route, no GRT-0232)",not measured,not measured,not measured,3773 antenna diodes (spare clusters not counted)
release_twentieth,5157ba6 (release 1.3): make signoff in a fresh clone with this run's build folder (flow 4e6f6c1 from route_global on; stages to cts from rebuild_86690a1; nothing rebuilt),SIGNOFF PASS stx (30 checks) and stx_eco (31 checks); --release PASS on both (31 and 32); own checks pass; GDS antenna check 0 nets on both databases,0.591 (sign-off),0.000 (sign-off),0.050 (sign-off; ff); 0.170 (ss),"0 (global route, no GRT-0232)",0 (sign-off routing),724729 (sign-off cell area),45.18 routed (floorplan check),90603 (standard cells without taps and fill); 6491 antenna diodes
eco_twentieth,ECO on release_twentieth's final database (5157ba6; same make signoff),"SIGNOFF PASS stx_eco (31 checks, own locked limits); --release PASS (32)",0.590 (sign-off),0.000 (sign-off),0.030 (sign-off; ff; 60 ps),n/a,0 (sign-off routing),725254 (sign-off cell area),n/a,90603 + 9 added (sign-off eco_changed_pct 0.132 %); 0 of 867 spares changed
