# Shift-mode timing of a database, with hold repair where asked
# OpenSTA keeps one set of constraints a session, so each mode is timed in a session of its own.
source [file join [file dirname [info script]] setup.tcl]

set sdc_file constraints/shift.sdc
set stage $::env(SHIFT_STAGE)
read_db $build/$::env(SHIFT_DB)
set ::clock_tree_built 1
read_constraints

source [file join [file dirname [info script]] rc.tcl]
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[info exists ::env(SHIFT_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/final_$corner.spef
  }
} else {
  estimate_parasitics -placement
}

# Hold repair
# In shift mode the reset pins are tester inputs with a hold check, which the functional
# constraints drop, so their synchronizers' first stages are repaired here.
# The margin is the functional repair's, which covers the production stepping's 20 ps.
if {[info exists ::env(SHIFT_REPAIR)]} {
  repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5
  detailed_placement
  set violations [check_placement -verbose]
  if {$violations > 0} {
    error "$violations placement violations"
  }
  global_connect
  estimate_parasitics -placement
}

# Reports
set file $reports/${stage}_shift_timing.txt
report_checks -corner slow -path_delay max -group_path_count 3 -digits 3 > $file
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 >> $file
report_checks -corner slow -path_delay min -group_path_count 3 -digits 3 >> $file
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "shift, $corner $delay"
    report_checks -corner $corner -path_delay $delay -format slack_only -digits 3
  }
}
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

if {[info exists ::env(SHIFT_REPAIR)]} {
  write_db $build/$::env(SHIFT_DB)
}
