# Hand-off views of stx at one corner
source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints
read_spef -corner $corner $build/final_$corner.spef
set views $build/views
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
  file copy -force $build/final.gds $views/stx.gds
  foreach spef [glob $build/final_*.spef] {
    file copy -force $spef $views/stx_[string range [file rootname [file tail $spef]] 6 end].spef
  }
  file copy -force constraints/shift.sdc $views/stx_shift.sdc
  file copy -force constraints/common.tcl $views/common.tcl
}
