# Repair and detailed placement of stx
source [file join [file dirname [info script]] setup.tcl]

read_db $build/4_1_global.odb
read_constraints

# Spare cells
source [file join [file dirname [info script]] spares.tcl]

source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*}
# conb_1 beside some cells breaks npc.2 in the GDS.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SRAM read data
# The SRAM views limit each dout pin to 27.6 fF, the top of their tables, and global routing
# left 22 of the wires to the capture registers over it, which repair does not mend on a macro's
# pin. A buffer just outside each pin takes the wire instead, and is kept out of later repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set read_buffers 0
set kept {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match dout* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
    lassign [$iterm getAvgXY] found x y
    set y [expr {$y - [$box yMin] > [$box yMax] - $y ? [$box yMax] + 5 * $dbu : [$box yMin] - 5 * $dbu}]
    insert_buffer -net [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] \
      -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name sram_read_buffer_ \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst} {
        lappend kept [$load getInst]
      }
    }
    incr read_buffers
  }
}
puts "SRAM read buffers: $read_buffers"
# The buffers' supply pins are tied before they are kept: global_connect skips a kept instance,
# and in the run before this one the 215 buffers' 860 supply pins were on no net at sign-off.
global_connect
foreach buffer $kept {
  $buffer setDoNotTouch 1
}

# Repair
estimate_parasitics -placement
# The same slew margin as at global route, for the production stepping's 1.0 ns.
repair_design -slew_margin 45 -cap_margin 20

# Keep-out edges
# The keep-out's routing obstructions on met1 to met3 end on its west and east edges, and a cell
# placed against an edge has met1 pins nearer to them than the spacing rule allows: all 60 of
# the previous run's router violations left after detailed routing lay on those two edges. Strips
# of three sites there keep the cells off them; the keep-out itself is unchanged.
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box getDX] > 100 * $dbu && [$box getDY] > 100 * $dbu} {
    set keepout $box
  }
}
# The site next to each edge stays outside the strips, because the tap cells at the rows' ends sit
# there, and a blockage over a fixed cell fails the placement check (DPL-0004). No logic cell is
# one site wide, so the strips still keep every logic cell three sites off.
set margin [expr {round(3 * $site_width * $dbu)}]
set tap_site [expr {round($site_width * $dbu)}]
odb::dbBlockage_create $block [expr {[$keepout xMin] - $margin}] [$keepout yMin] [expr {[$keepout xMin] - $tap_site}] [$keepout yMax]
odb::dbBlockage_create $block [expr {[$keepout xMax] + $tap_site}] [$keepout yMin] [expr {[$keepout xMax] + $margin}] [$keepout yMax]

# Detailed placement
# Global placement can leave cells over a macro, whose nearest legal sites may then lie beyond
# the legalizer's default reach of 100 rows: in one trial 25 prefix cells sat over the bottom of
# prefix.profile, about 140 rows below the nearest free row (DPL-0036).
detailed_placement -max_displacement {1000 200}
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}
estimate_parasitics -placement

# Timing
set timing $reports/place_timing.txt
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $timing
report_checks -corner fast -path_delay min -group_path_count 3 -digits 3 >> $timing
report_worst_slack -max -digits 3 >> $timing
report_tns -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area >> $timing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area

# Congestion
# Signals are limited to met1-met4. The reductions leave room on met1 and met2 for pin access.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.10
global_route -allow_congestion -verbose -congestion_iterations 20 -congestion_report_file $reports/place_congestion.rpt
write_guides $build/4_place.guide

# Layout picture
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/place.png

write_db $build/4_place.odb
