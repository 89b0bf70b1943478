# Wire parasitics of the estimates, from global placement to global routing
# The technology LEF's values (CPERSQDIST and EDGECAPACITANCE) gave 2.0 to 2.5 times less wire
# capacitance at global route than extraction with the max rules gave on the routed wires of the
# same database (the whole run of a05e54d: the four buffered nets of its worst path and the
# clk_core port net), and setup slack there fell from +0.773 ns at global route to -3.255 ns
# after extraction, with 2,538 pins over the slew limit. The capacitance is therefore the LEF's
# scaled by 2.3 at the slow corner and by 1.9 at the fast one, whose min rules gave about 0.82
# times the max rules' capacitance on the same routes. Resistance stays at the LEF's.
# Units are the Liberty's: kohm and pF per um.
set rc_layers {
  met1 0.893e-3 84.7e-6
  met2 0.893e-3 77.9e-6
  met3 0.157e-3 85.7e-6
  met4 0.157e-3 75.9e-6
  met5 0.018e-3 89.0e-6
}
foreach {corner scale} {slow 2.3 fast 1.9} {
  if {$corner ni $corners} continue
  foreach {layer resistance capacitance} $rc_layers {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner $corner -signal -layer met2
  set_wire_rc -corner $corner -clock -layer met4
}
