# Global route, repair and antenna diodes of stx
source [file join [file dirname [info script]] setup.tcl]

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints

source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*}
# conb_1 beside some cells breaks npc.2 in the GDS.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Global route
# The reductions leave room on met1 and met2 for pin access, as at placement.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.10
global_route -verbose -congestion_iterations 30 -congestion_report_file $reports/route_congestion.rpt

# Repair at global route
# Setup at global route came out 1 to 2.5 ns worse than the placement estimate at the slow corner,
# mostly in long nets of the DP, so both repairs run again on the routed parasitics.
proc timing_summary {title file} {
  foreach corner {slow fast} {
    foreach delay {max min} {
      puts "$title, $corner $delay"
      report_checks -corner $corner -path_delay $delay -format slack_only -digits 3
    }
  }
  report_tns -max -digits 3
  report_checks -corner slow -path_delay max -group_path_count 5 -digits 3 > $file
  report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file
  report_design_area >> $file
}

proc legalize {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::reports/route_congestion_incremental.rpt
}

estimate_parasitics -global_routing
timing_summary "global route" $reports/global_route_timing_before.txt
# The production stepping's limit of 1.0 ns is met here with room for the extraction, so that its
# ECO changes few cells. A margin of 35 % (0.975 ns) left 92 nets with 3,908 pins between 1.0 and
# 1.2 ns after extraction in the whole run of f3c5b84, most of them buf_16 repair buffers driving
# over 100 loads. A margin of 45 % aims at 0.825 ns.
set slew_margin 45
# The test pins are freed here, because repair_design passes over constant nets and their trees
# switch in test: in the seventh run test_mode's net reached 1.69 ns at ss once routed.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin $slew_margin -cap_margin 20
set_case_analysis 0 $test_ports
legalize

# Antennas
# The margin leaves room for the detailed routes, which come out longer than the global ones.
# Timing is repaired after the diodes, because their load cost the first pass 0.6 ns of setup slack.
# The diodes also left 312 pins over the slew limit, so slew and capacitance are repaired again.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
global_connect
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin 20
# scan_en is left free, so the shift paths from each Q to the next SCD keep their hold repair.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -repair_tns 100
# The hold margin covers the change from global-route estimates to extracted wires: with 30 ps,
# dp_best.entry[2].value[28]_reg/SCD came out 10 ps short at ff in the seventh run.
repair_timing -hold -hold_margin 0.06 -max_buffer_percent 25
set_case_analysis 0 [get_ports scan_en]
legalize
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
global_connect
# The second round of diodes left one net at 1.57 ns against the 1.5 ns limit (backtrack, nine
# diodes) and one pin over its capacitance limit, so slew and capacitance are repaired once more.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin 20
legalize
check_antennas -report_file $reports/route_antenna_global.txt
global_connect

estimate_parasitics -global_routing
timing_summary "global route, repaired" $reports/global_route_timing.txt

write_db $build/5_1_grt.odb
