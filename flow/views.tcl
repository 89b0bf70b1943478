# Hand-off views of stx at one corner
source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)

# Database
# VIEWS_DB names another routed database, such as the production stepping's, whose SPEF and GDS
# lie beside it. VIEWS_STEPPING is the suffix of that stepping's SDCs.
set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build/final.odb"}]
set stem [file rootname $database]
set stepping [expr {[info exists ::env(VIEWS_STEPPING)] ? $::env(VIEWS_STEPPING) : ""}]
set sdc_file constraints/func$stepping.sdc
read_db $database
set ::clock_tree_built 1
read_constraints
read_spef -corner $corner ${stem}_$corner.spef
set views [file dirname $database]/views
file mkdir $views
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/stx_func.sdc
}

# Timing model
# The model would otherwise count the input ports' driving cell into every arc, which the chip
# top adds again from its own drivers.
set_drive 0 [all_inputs]
write_timing_model -scene $corner -library_name stx_$corner $views/stx_$corner.lib

# Abstract and constraints
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/stx.lef
  write_verilog $views/stx.v
  file copy -force $stem.gds $views/stx.gds
  foreach spef [glob ${stem}_*.spef] {
    file copy -force $spef $views/stx_[string range [file rootname [file tail $spef]] [string length [file tail $stem]_] end].spef
  }
  file copy -force constraints/shift$stepping.sdc $views/stx_shift.sdc
  # A stepping's shift SDC sources the base one beside it.
  if {$stepping ne ""} {
    file copy -force constraints/shift.sdc $views/shift.sdc
  }
  file copy -force constraints/common.tcl $views/common.tcl
}
