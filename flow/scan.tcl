# Scan chain stitching, tie-offs and scan_en buffering of stx
source [file join [file dirname [info script]] setup.tcl]

# CI stitches the legalized global placement instead of the repaired placement.
set scan_input [expr {[info exists ::env(SCAN_INPUT)] ? $::env(SCAN_INPUT) : "4_place.odb"}]
set scan_output [expr {[info exists ::env(SCAN_OUTPUT)] ? $::env(SCAN_OUTPUT) : "4_scan.odb"}]
read_db $build/$scan_input
read_constraints

source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*}
# conb_1 beside some cells breaks npc.2 in the GDS.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [$db findMaster sky130_fd_sc_hd__buf_4]
set scan_delay [$db findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set test_buffer_master [$db findMaster sky130_fd_sc_hd__buf_8]
set out_reserve [$db findMaster sky130_fd_sc_hd__buf_8]

# Port cells
# The first cell of every scan and test pin is fixed on the site whose centre is nearest the pin,
# and the stage stops if that lies farther than the block's integration limit.
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set port_reach 50.0
set site_offsets {}
for {set rows -15} {$rows <= 15} {incr rows} {
  for {set sites -100} {$sites <= 100} {incr sites} {
    lappend site_offsets [list [expr {abs($sites) * $site_dbu + abs($rows) * $row_dbu}] $sites $rows]
  }
}
set site_offsets [lsort -integer -index 0 $site_offsets]

# Puts inst on the site whose centre is nearest x y, with room for a cell of the given width, off
# hard blockages and off other cells. A fixed cell is kept off fixed cells alone and may go over
# movable ones, which the legalization below moves aside. Taken as obstacles, the movable cells
# in the north-west corner of release 1.0's placement kept the scan_in buffers up to 48 um away.
proc place_near {inst x y status {width 0}} {
  global block dbu core site_dbu row_dbu site_offsets
  set reach [expr {80 * $dbu}]
  set boxes {}
  foreach other [$block getInsts] {
    if {$other ne $inst && ($status ne "FIRM" || [$other isFixed])} {
      lappend boxes [$other getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  set taken {}
  foreach box $boxes {
    if {[$box xMax] <= $x - $reach || [$box xMin] >= $x + $reach || [$box yMax] <= $y - $reach || [$box yMin] >= $y + $reach} continue
    set first_site [expr {(max([$box xMin], $x - $reach) - [$core xMin]) / $site_dbu}]
    set last_site [expr {(min([$box xMax], $x + $reach) - [$core xMin] + $site_dbu - 1) / $site_dbu}]
    set first_row [expr {(max([$box yMin], $y - $reach) - [$core yMin]) / $row_dbu}]
    set last_row [expr {(min([$box yMax], $y + $reach) - [$core yMin] + $row_dbu - 1) / $row_dbu}]
    for {set row $first_row} {$row < $last_row} {incr row} {
      for {set site $first_site} {$site < $last_site} {incr site} {
        dict set taken $row,$site 1
      }
    }
  }
  set spans {}
  foreach each_row [$block getRows] {
    set box [$each_row getBBox]
    if {[$box xMax] <= $x - $reach || [$box xMin] >= $x + $reach || [$box yMax] <= $y - $reach || [$box yMin] >= $y + $reach} continue
    dict lappend spans [expr {([$box yMin] - [$core yMin]) / $row_dbu}] [list [$box xMin] [$box xMax] [$each_row getOrient]]
  }
  set width [expr {max($width, [[$inst getMaster] getWidth])}]
  set sites_wide [expr {($width + $site_dbu - 1) / $site_dbu}]
  set column [expr {round(($x - $width / 2.0 - [$core xMin]) / $site_dbu)}]
  set row [expr {round(($y - $row_dbu / 2.0 - [$core yMin]) / $row_dbu)}]
  foreach offset $site_offsets {
    lassign $offset distance sites rows
    set left_site [expr {$column + $sites}]
    set row_index [expr {$row + $rows}]
    set left [expr {[$core xMin] + $left_site * $site_dbu}]
    set bottom [expr {[$core yMin] + $row_index * $row_dbu}]
    if {![dict exists $spans $row_index]} continue
    set orient ""
    foreach span [dict get $spans $row_index] {
      lassign $span span_left span_right span_orient
      if {$left >= $span_left && $left + $width <= $span_right} {
        set orient $span_orient
      }
    }
    set free [expr {$orient ne ""}]
    for {set site $left_site} {$free && $site < $left_site + $sites_wide} {incr site} {
      if {[dict exists $taken $row_index,$site]} {
        set free 0
      }
    }
    if {!$free} continue
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus $status
    return
  }
  error "no free site near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um for [$inst getName]"
}

proc place_at_pin {inst port {width 0}} {
  global core dbu port_reach
  set pin [$port getBBox]
  place_near $inst [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax])}] \
    [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax])}] FIRM $width
  set box [$inst getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - [$pin xCenter]) + abs(([$box yMin] + [$box yMax]) / 2.0 - [$pin yCenter])) / double($dbu)}]
  if {$distance > $port_reach} {
    error [format "%s is %.1f um from the %s pin, over %.0f um" [$inst getName] $distance [$port getName] $port_reach]
  }
}

# Flops by clock
proc clock_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    if {[string match sky130_fd_sc_hd__sdfxtp_* [get_property $cell ref_name]]} {
      lappend flops [sta::sta_to_db_inst $cell]
    }
  }
  return $flops
}
set core_flops [clock_flops clk_core]
set ctrl_flops [clock_flops clk_ctrl]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[llength $core_flops] + [llength $ctrl_flops] != $scan_flops} {
  error "[llength $core_flops] clk_core and [llength $ctrl_flops] clk_ctrl flops, but $scan_flops scan flops"
}
puts "scan flops: [llength $core_flops] on clk_core, [llength $ctrl_flops] on clk_ctrl"

# Flops kept off chain ends
# A synchronizer's first stage or a clock gate's enable register that drives scan_out or takes scan_in
# would show as a crossing or a gated port path, so these flops sit only inside a chain.
set inner_only {}
foreach synchronizer {core_reset_sync ctrl_reset_sync core_reset_to_ctrl ctrl_reset_to_core} {
  set inst [$block findInst $synchronizer.first_stage_reg]
  if {$inst eq "NULL"} {
    error "synchronizer flop $synchronizer.first_stage_reg not found"
  }
  dict set inner_only [$inst getName] synchronizer
}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
  set driver [[[$inst findITerm GATE] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match sky130_fd_sc_hd__sdfxtp_* [[[$driver getInst] getMaster] getName]]} {
    dict set inner_only [[$driver getInst] getName] clock_gate
  }
}
puts "flops kept off chain ends: [dict size $inner_only]"

# Chain order
# Each clock's flops are cut into bands of equal count from north to south. A chain snakes
# through its band in columns from west to east, so it starts near the west edge and ends near scan_out.
set column_width 25.0
proc chain_order {flops chains} {
  global dbu column_width
  set points {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend points [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points [lsort -integer -decreasing -index 2 $points]
  set total [llength $points]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $points [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set keyed {}
    foreach point $band {
      lassign $point flop x y
      set column [expr {int($x / ($column_width * $dbu))}]
      lappend keyed [list $flop $column [expr {$column % 2 ? -$y : $y}]]
    }
    set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
    lappend order [lmap item $keyed {lindex $item 0}]
  }
  return $order
}

proc allowed_at_end {flop} {
  global inner_only
  return [expr {![dict exists $inner_only [$flop getName]]}]
}

proc clear_ends {chain} {
  for {set first 0} {$first < [llength $chain] && ![allowed_at_end [lindex $chain $first]]} {incr first} {}
  for {set last [expr {[llength $chain] - 1}]} {$last >= 0 && ![allowed_at_end [lindex $chain $last]]} {incr last -1} {}
  if {$first >= $last} {
    error "no two flops of a chain may end it"
  }
  set tail [lindex $chain $last]
  set chain [lreplace $chain $last $last]
  set head [lindex $chain $first]
  set chain [lreplace $chain $first $first]
  return [list $head {*}$chain $tail]
}

set chains [concat [chain_order $core_flops [expr {$scan_chains - 1}]] [chain_order $ctrl_flops 1]]
set chains [lmap chain $chains {clear_ends $chain}]

# Stitching
proc output_net {inst} {
  global block
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

set spare_ties {}
set port_cells {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [lindex $chains $index]

  # Input buffer at the pin
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm A] connect [$in_port getNet]
  [$buffer findITerm X] connect $buffered
  place_at_pin $buffer $in_port
  lappend port_cells $buffer
  set buffer_box [$buffer getBBox]
  set buffer_x [expr {([$buffer_box xMin] + [$buffer_box xMax]) / 2}]
  set buffer_y [expr {([$buffer_box yMin] + [$buffer_box yMax]) / 2}]

  # Two delay cells follow the buffer (about 1.0 ns typical, 0.7 ns fast). Each scan input is
  # timed from the reference port register's clock pin, while the chain's first flop may be
  # clocked up to the port-register skew later (0.5 ns), and the flow repairs hold at the slow
  # and fast corners only: in the sixth whole run sign-off found scan_in[6] into its chain's
  # first flop 0.084 ns short at the typical corner after the flow's repair had met it. Shift
  # setup has 24 ns of the 40 ns shift period after the input budget, so the delay costs nothing.
  for {set stage 0} {$stage < 2} {incr stage} {
    set delay [odb::dbInst_create $block $scan_delay "scan_in_delay_${index}_$stage"]
    set delayed [odb::dbNet_create $block "scan_in_delayed_${index}_$stage"]
    [$delay findITerm A] connect $buffered
    [$delay findITerm X] connect $delayed
    place_near $delay $buffer_x $buffer_y PLACED
    set buffered $delayed
  }

  set previous $buffered
  foreach flop $chain {
    reconnect [$flop findITerm SCD] $previous
    set previous [output_net $flop]
  }

  # The RTL drives scan_out low, so the port buffer is moved from its tie-off to the last flop.
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set out_buffer [[$out_net getFirstOutput] getInst]
  set out_input [$out_buffer findITerm A]
  set tie_net [$out_input getNet]
  if {$tie_net ne "NULL"} {
    set tie [[$tie_net getFirstOutput] getInst]
    if {[string match sky130_fd_sc_hd__conb_* [[$tie getMaster] getName]]} {
      lappend spare_ties $tie
    }
  }
  reconnect $out_input $previous
  # The buffer is not kept, because the net from the last flop can be long and repair stops on a
  # kept load (RSZ-3006). It is fixed with room to grow to buf_8, for the repairs of later stages.
  place_at_pin $out_buffer [$block findBTerm "scan_out\[$index\]"] [$out_reserve getWidth]
}

# Tie cells left without loads
foreach tie [lsort -unique $spare_ties] {
  set loads 0
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      incr loads [expr {[[$iterm getNet] getITermCount] - 1 + [[$iterm getNet] getBTermCount]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    puts "removed tie [$tie getName]"
    odb::dbInst_destroy $tie
  }
}

# Test pin trees
# Both test pins are under case analysis, so buffer_ports skipped them. A buffer is put at each
# pin by hand, and the case analysis is lifted while repair_design builds the trees, which it
# leaves alone on a constant net. Left unbuffered, test_mode ran 1 mm to the two reset
# synchronizers with four antenna diodes, 1.66 ns at the slow corner (whole run of 5cbf830).
foreach test_pin {scan_en test_mode} {
  set test_port [$block findBTerm $test_pin]
  set test_net [$test_port getNet]
  set test_buffer [odb::dbInst_create $block $test_buffer_master ${test_pin}_buffer]
  set test_buffered [odb::dbNet_create $block ${test_pin}_buffered]
  foreach iterm [$test_net getITerms] {
    reconnect $iterm $test_buffered
  }
  [$test_buffer findITerm A] connect $test_net
  [$test_buffer findITerm X] connect $test_buffered
  place_at_pin $test_buffer $test_port
  lappend port_cells $test_buffer
}
global_connect

# The port cells are kept out of repair, which would resize them in place or remove them, so
# repair builds the test pins' trees behind their buffers. They are kept only now, because
# global_connect passes over a kept instance.
foreach inst $port_cells {
  $inst setDoNotTouch 1
}
puts "port cells at their pins: [llength $port_cells]"

# Tie-offs
# Synthesis leaves one tie cell per unit for the SRAM port-1 pins. Each load gets its own.
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI
global_connect

# Repair
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
set output_buffers [keep_pin_nets]
# The margins are placement's. Without them test_mode's net, 1.7 mm from its pin to the two reset
# synchronizers on one buf_4, stayed unbuffered and read 1.69 ns at ss after routing (seventh run).
repair_design -slew_margin 45 -cap_margin 20
restore_output_buffers $output_buffers
set_case_analysis 0 $test_ports
global_connect

# Detailed placement
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}
estimate_parasitics -placement

# Chain check
# Each chain is traced back from its scan_out through SCD pins, so a broken or mixed chain stops here.
set flop_clock {}
foreach flop $core_flops {
  dict set flop_clock [$flop getName] clk_core
}
foreach flop $ctrl_flops {
  dict set flop_clock [$flop getName] clk_ctrl
}
set counted 0
set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %-40s %s" chain clock length first last]
for {set index 0} {$index < $scan_chains} {incr index} {
  set clock [expr {$index < $scan_chains - 1 ? "clk_core" : "clk_ctrl"}]
  set net [[[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput] getInst]
  set net [[$net findITerm A] getNet]
  set members {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "chain $index has an undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__sdfxtp_* $master]} {
      set members [linsert $members 0 $inst]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d)_\d+$} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain $index passes [$inst getName] ($master)"
    }
    if {[$net getBTermCount] > 0} break
  }
  set port [[lindex [$net getBTerms] 0] getName]
  set clocks [lsort -unique [lmap inst $members {dict get $flop_clock [$inst getName]}]]
  if {$port ne "scan_in\[$index\]" || $clocks ne $clock} {
    error "chain $index starts at $port and has clocks $clocks"
  }
  if {![allowed_at_end [lindex $members 0]] || ![allowed_at_end [lindex $members end]]} {
    error "chain $index ends on a synchronizer or clock gate flop"
  }
  puts $report [format "%-6d %-9s %7d  %-40s %s" $index $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr counted [llength $members]
}
close $report
if {$counted != $scan_flops} {
  error "chains hold $counted of $scan_flops scan flops"
}
puts [exec cat $reports/scan_chains.txt]

# Electrical checks
set timing $reports/scan_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $timing
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_design_area >> $timing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 3
report_design_area

write_db $build/$scan_output
