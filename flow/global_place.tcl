# Global placement of stx
source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_pdn.odb
read_constraints

source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*}
# conb_1 beside some cells breaks npc.2 in the GDS.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffers
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_2

# West region
# The placer on its own pulls the DP towards the column banks, under and east of the keep-out.
# The prefix, window, lanes and best-cost units are therefore held in a region west of it during
# global placement. The region is removed before legalization, because the detailed placer
# treats every region as a fence and could not then legalize the other cells that share it.
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box getDX] > 100 * $dbu && [$box getDY] > 100 * $dbu} {
    set keepout $box
  }
}
set core [$block getCoreArea]
# The region starts above the south row of macros: the placer does not count the macros inside a
# region as obstacles, and with the region over them it left 6,090 cells on prefix.profile and
# bank 0, which legalization then moved up to 400 um (HPWL +21 %, slack -3.7 ns). It keeps a
# channel above the macros' top edge, where their pins, the SRAM read buffers and the bank 1
# wires to the DP run: with the DP packed right up to that edge, global routing overflowed by 98
# in the gcell row just above it.
set region_channel 40.0
set region_bottom [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$keepout xMin] && [$box yMin] < [$keepout yMin] && [$box yMax] > $region_bottom} {
    set region_bottom [$box yMax]
  }
}
set region [odb::dbRegion_create $block west_units]
set region_bottom [expr {$region_bottom + round($region_channel * $dbu)}]
odb::dbBox_create $region [$core xMin] $region_bottom [$keepout xMin] [$core yMax]
puts "west region: x [expr {double([$core xMin]) / $dbu}] to [expr {double([$keepout xMin]) / $dbu}] um,\
  y [expr {double($region_bottom) / $dbu}] to [expr {double([$core yMax]) / $dbu}] um"
set group [odb::dbGroup_create $region west_units]
# The units' SRAMs are placed and fixed already, and stay out of the group: as members they
# counted 0.76 mm2 of fixed area into the region (one of them lies wholly east of it), so the
# placer took the region for 84 % full and raised its target density to 0.85 (GPL-0302). The DP
# was then packed in clumps, where three quarters of the first detailed route's violations lay.
# The placer still counts 0.47 mm2 of fixed area into the region, wherever it lies, so its target
# density is raised to about 0.51 (GPL-0302).
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  foreach unit $west_units {
    if {[string match $unit.* $name]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
if {$members == 0} {
  error "no instance matches the west units $west_units"
}
puts "west region: $members instances"

# Global placement
# Pins are placed once the cells have a first position, so that each edge orders its pins by them.
global_placement -skip_io -density $place_density
pin_constraints
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
global_placement -timing_driven -density $place_density
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

write_db $build/4_1_global.odb
