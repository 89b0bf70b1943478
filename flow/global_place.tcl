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

# Port cells
# Each port's buffer is fixed on the free site nearest its pin, and its register (the one flop
# behind an input buffer or in front of an output buffer) on the free site nearest the buffer.
# Left to the placer, the first cell behind irq lay 2.3 mm from its pin in release 1.0, and those
# of m_axis_tdata about 0.6 mm. The registers are held only through global placement.
set row_dbu [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set core [$block getCoreArea]
set port_reach [expr {round(80 * $dbu)}]

# Sites free for port cells, in a band along the die edges
proc near_edge {box} {
  global core port_reach
  return [expr {[$box xMin] < [$core xMin] + $port_reach || [$box xMax] > [$core xMax] - $port_reach
    || [$box yMin] < [$core yMin] + $port_reach || [$box yMax] > [$core yMax] - $port_reach}]
}
proc take_sites {left bottom right top} {
  global core row_dbu site_dbu taken
  for {set row [expr {($bottom - [$core yMin]) / $row_dbu}]} {$row * $row_dbu + [$core yMin] < $top} {incr row} {
    for {set site [expr {($left - [$core xMin]) / $site_dbu}]} {$site * $site_dbu + [$core xMin] < $right} {incr site} {
      set taken($row,$site) 1
    }
  }
}
array set taken {}
array set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![near_edge $box]} continue
  lappend row_spans([expr {([$box yMin] - [$core yMin]) / $row_dbu}]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  if {[near_edge $box]} {
    take_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [near_edge $box]} {
    take_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Offsets in sites and rows, nearest first, out to about 40 um
set offsets {}
for {set rows -15} {$rows <= 15} {incr rows} {
  for {set sites -90} {$sites <= 90} {incr sites} {
    lappend offsets [list [expr {abs($sites) * $site_dbu + abs($rows) * $row_dbu}] $sites $rows]
  }
}
set offsets [lsort -integer -index 0 $offsets]

# Puts inst on the free site whose centre is nearest the point, fixed there.
proc place_near {inst x y} {
  global core row_dbu site_dbu offsets taken row_spans
  set width [[$inst getMaster] getWidth]
  set sites_wide [expr {($width + $site_dbu - 1) / $site_dbu}]
  set column [expr {round(($x - $width / 2.0 - [$core xMin]) / $site_dbu)}]
  set row [expr {round(($y - $row_dbu / 2.0 - [$core yMin]) / $row_dbu)}]
  foreach offset $offsets {
    lassign $offset distance sites rows
    set left_site [expr {$column + $sites}]
    set row_index [expr {$row + $rows}]
    if {![info exists row_spans($row_index)]} continue
    set left [expr {[$core xMin] + $left_site * $site_dbu}]
    set right [expr {$left + $width}]
    set orient ""
    foreach span $row_spans($row_index) {
      lassign $span span_left span_right span_orient
      if {$left >= $span_left && $right <= $span_right} {
        set orient $span_orient
      }
    }
    if {$orient eq ""} continue
    set free 1
    for {set site $left_site} {$site < $left_site + $sites_wide} {incr site} {
      if {[info exists taken($row_index,$site)]} {
        set free 0
        break
      }
    }
    if {!$free} continue
    for {set site $left_site} {$site < $left_site + $sites_wide} {incr site} {
      set taken($row_index,$site) 1
    }
    $inst setOrient $orient
    $inst setLocation $left [expr {[$core yMin] + $row_index * $row_dbu}]
    $inst setPlacementStatus FIRM
    return
  }
  error "no free site near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um for [$inst getName]"
}

proc is_register {inst} {
  return [string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]
}

# Buffers first, then the registers beside them
set port_buffers {}
set port_registers {}
foreach bterm [lsort -command {apply {{a b} {
    set box_a [$a getBBox]; set box_b [$b getBBox]
    expr {[$box_a xCenter] + [$box_a yCenter] - [$box_b xCenter] - [$box_b yCenter]}}}} [$block getBTerms]] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set cells [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  } else {
    set cells [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  }
  if {[llength $cells] != 1} continue
  set buffer [lindex $cells 0]
  if {![string match sky130_fd_sc_hd__buf_* [[$buffer getMaster] getName]]} continue
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax])}]
  place_near $buffer $x $y
  lappend port_buffers $buffer

  set register ""
  if {[$bterm getIoType] eq "INPUT"} {
    set inner [[$buffer findITerm X] getNet]
    set loads [lmap iterm [$inner getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [is_register [[lindex $loads 0] getInst]] && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
      set register [[lindex $loads 0] getInst]
    }
  } else {
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_register [$driver getInst]]} {
      set register [$driver getInst]
    }
  }
  if {$register ne "" && ![$register isFixed]} {
    lappend port_registers [list $register $buffer]
  }
}
foreach entry $port_registers {
  lassign $entry register buffer
  set box [$buffer getBBox]
  place_near $register [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
puts "port cells: [llength $port_buffers] buffers and [llength $port_registers] registers at their pins"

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
# The placer still reports 0.47 mm2 of fixed area and 1,258 dummy cells for the region (GPL-0017).
# These are the block's placement blockages (the keep-out, the channels between macros and the
# strips along the macros' edges), which it counts for every region wherever they lie. None of
# them is inside the region, which has rows over its whole area.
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

# Scan enable
# Until the chains are stitched, scan_en drives SCE and SCD of every scan flop, 22,125 pins held
# constant by case analysis. The timing-driven repair inside global placement re-estimated and
# re-timed that net after each change to a flop on it, about 4 s a time, and its first pass took
# over 13 minutes on one core. The pins leave the net for global placement and rejoin it after.
set scan_enable [$block findNet scan_en]
set scan_pins [$scan_enable getITerms]
foreach iterm $scan_pins {
  $iterm disconnect
}

# Supply pins
# Before each timing-driven pass the resizer looks at every pin of every buffer and counts the
# pins on its net, supply pins included, and vccd1 and vssd1 have 215,892 pins each. The first
# pass took 650 s that way and 25 s without them. The supply pins are taken off their nets for
# global placement, which does not use them, and global_connect puts them back by the rules of
# the power grid.
set supply_nets [list [$block findNet vccd1] [$block findNet vssd1]]
set supply_pins 0
foreach net $supply_nets {
  foreach iterm [$net getITerms] {
    $iterm disconnect
    incr supply_pins
  }
}

# Global placement
global_placement -timing_driven -density $place_density
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

foreach iterm $scan_pins {
  $iterm connect $scan_enable
}
global_connect
set connected 0
foreach net $supply_nets {
  incr connected [$net getITermCount]
}
if {$connected < $supply_pins} {
  error "supply pins: $connected connected after global placement, $supply_pins before"
}

# The port buffers are kept out of repair, which would resize them in place or remove them.
# They are kept only now, because global_connect passes over a kept instance. The buffers on a
# tie cell (scan_out and two AXI4-Lite responses) are left movable and free instead, because the
# scan stage's tie repair stops on a dont_touch load (ODB-0370) and its repair may resize them.
foreach buffer $port_buffers {
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match sky130_fd_sc_hd__conb_* [[[$driver getInst] getMaster] getName]]} {
    $buffer setPlacementStatus PLACED
  } else {
    $buffer setDoNotTouch 1
  }
}
foreach entry $port_registers {
  [lindex $entry 0] setPlacementStatus PLACED
}

write_db $build/4_1_global.odb
