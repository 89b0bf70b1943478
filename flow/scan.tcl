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

set core [$block getCoreArea]
set spare_ties {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [lindex $chains $index]

  # Input buffer beside the pin
  set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set pin_box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 10 * $dbu)}]
  $buffer setLocation [$core xMin] $y
  $buffer setPlacementStatus PLACED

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
    $delay setLocation [$core xMin] $y
    $delay setPlacementStatus PLACED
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
  set test_buffer [odb::dbInst_create $block $port_buffer ${test_pin}_buffer]
  set test_buffered [odb::dbNet_create $block ${test_pin}_buffered]
  foreach iterm [$test_net getITerms] {
    reconnect $iterm $test_buffered
  }
  [$test_buffer findITerm A] connect $test_net
  [$test_buffer findITerm X] connect $test_buffered
  set pin_box [[lindex [$test_port getBPins] 0] getBBox]
  $test_buffer setLocation [$core xMin] [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 10 * $dbu)}]
  $test_buffer setPlacementStatus PLACED
}
global_connect

# Tie-offs
# Synthesis leaves one tie cell per unit for the SRAM port-1 pins. Each load gets its own.
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI
global_connect

# Repair
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
# The margins are placement's. Without them test_mode's net, 1.7 mm from its pin to the two reset
# synchronizers on one buf_4, stayed unbuffered and read 1.69 ns at ss after routing (seventh run).
repair_design -slew_margin 45 -cap_margin 20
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
