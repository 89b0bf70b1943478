# Detailed route and fill of stx
source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Detailed route
# The router stops after iteration 24 with whatever violations are left, so that the sign-off run
# always reaches a verdict: in the first whole run the count fell to 66 by iteration 28 and then
# stalled for eight iterations (runs/release_first.rst). What is left is reported in route_drc.rpt
# and judged by the sign-off DRC.
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 24

# Antennas on the routed wires
# The check at global route judges the guides, which stop short of the long met4 runs that the
# router lays over the SRAMs. The whole run of f3c5b84 passed it there and then had 46 nets over
# the ratio on the routed wires, most of them SRAM inputs, which carry only the small gate area of
# the run-time LEF. Diodes are therefore added on the routed wires too, each round followed by an
# incremental route of the nets that changed.
set antenna_rounds 0
while {[check_antennas -report_file $reports/route_antenna_$antenna_rounds.txt] > 0 && $antenna_rounds < 4} {
  # On routed wires the repair takes one iteration a round (GRT-0121).
  pin_nets_kept 0
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  pin_nets_kept 1
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 24
  incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $reports/route_antenna.txt]
puts "antenna repair on the routed wires: $antenna_rounds rounds, $antenna_nets nets left"

# Last router violations
# The router can end on a violation that its own iterations no longer move, such as the met4
# short between two nets that the whole run of 5cbf830 kept through its last rounds. The nets
# that route_drc.rpt names lose their wires and are routed once more.
set report [open $reports/route_drc.rpt]
set drc_nets {}
foreach line [split [read $report] \n] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      dict set drc_nets $name $net
    }
  }
}
close $report
if {[dict size $drc_nets] > 0} {
  dict for {name net} $drc_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "routing again the [dict size $drc_nets] nets of the last router violations"
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 24
}

# Keep-out edge strips
# The strips that placement puts on the keep-out's west and east edges also keep the filler out,
# and the gap of two sites that they leave beside the taps at the rows' ends broke the nwell
# spacing rule (nwell.2a, 386 markers in the sign-off of the whole run of 5cbf830). They are
# removed before the fill, which then closes the gap.
set strip_width [expr {round(4 * $site_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box getDX] < $strip_width && [$box getDY] > 100 * [[ord::get_db_block] getDbUnitsPerMicron]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}

write_db $build/5_route.odb
