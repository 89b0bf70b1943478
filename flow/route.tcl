# Detailed route and fill of stx
source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antenna.txt

# Fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}

write_db $build/5_route.odb
