# Hand-off views of stx at one corner and mode
source [file join [file dirname [info script]] setup.tcl]

set corner $::env(CORNER)

# Database
# VIEWS_DB names another routed database, such as the production stepping's, whose SPEF and GDS
# lie beside it. VIEWS_STEPPING is the suffix of that stepping's SDCs.
set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build/final.odb"}]
set stem [file rootname $database]
set stepping [expr {[info exists ::env(VIEWS_STEPPING)] ? $::env(VIEWS_STEPPING) : ""}]
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]
set sdc_file constraints/$mode$stepping.sdc
read_db $database
set ::clock_tree_built 1
read_constraints
read_spef -corner $corner ${stem}_$corner.spef
set views [file dirname $database]/views
file mkdir $views

# Constraints
# The delivered SDC is the session's own constraints as write_sdc resolves them, so it sources
# nothing and names no file. OpenSTA here can't swap one mode's constraints for another's, so a
# session with VIEWS_MODE=shift writes the shift SDC and stops there.
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/stx_$mode.sdc
}
if {$mode ne "func"} {
  exit
}

# Timing model
# The model would otherwise count the input ports' driving cell into every arc, which the chip
# top adds again from its own drivers.
set_drive 0 [all_inputs]
write_timing_model -scene $corner -library_name stx_$corner $views/stx_$corner.lib
set file [open $views/stx_$corner.lib]
set model [read $file]
close $file
set generator "Timing model of stx at the $corner corner, written by flow/views.tcl (write_timing_model)"
if {![regsub {comment\s*: "";} $model "comment                        : \"$generator\";" model]} {
  error "no comment attribute in $views/stx_$corner.lib"
}
set file [open $views/stx_$corner.lib w]
puts -nonewline $file $model
close $file

# Abstract and hand-off files
# The abstract leaves the monitor keep-out open, which write_abstract_lef can't do.
if {$corner eq "slow"} {
  exec [info nameofexecutable] -python -no_init [file join [file dirname [info script]] abstract_lef.py] \
    --db $database --lef $views/stx.lef >@ stdout 2>@ stderr
  write_verilog $views/stx.v
  file copy -force $stem.gds $views/stx.gds
  foreach spef [glob ${stem}_*.spef] {
    file copy -force $spef $views/stx_[string range [file rootname [file tail $spef]] [string length [file tail $stem]_] end].spef
  }
}
