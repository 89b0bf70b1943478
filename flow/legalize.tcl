# Legal copy of the global placement, for the checks in CI
# The flow itself legalizes only after repair, in the placement stage. Global placement leaves
# cells over the keep-out's edges, so CI checks and stitches this copy instead.
source [file join [file dirname [info script]] setup.tcl]

read_db $build/4_1_global.odb
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {1000 200}
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}
write_db $build/4_1_legal.odb
