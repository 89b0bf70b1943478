# Clock trees, timing repair and detailed placement of stx
source [file join [file dirname [info script]] setup.tcl]

read_db $build/4_scan.odb
read_constraints

source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*}
# conb_1 beside some cells breaks npc.2 in the GDS.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocks them well ahead of the flops that
# capture their data. Their clk0 pins are taken off the clock net here and hung on the flop tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk0]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "clk_core"} {
    error "[$inst getName]/clk0 is not on clk_core"
  }
  $iterm disconnect
  lappend sram_clocks $iterm
}

# Root buffers
# Each clock pin drives one clkbuf_16 placed beside it and fixed there, so the port net is a short
# stub. The tree builder then starts from the buffer's output. In the first routed runs the tree's
# own root sat at the centre of the sinks, and the clk_core pin drove 0.46 pF across half the die,
# a 1.98 ns edge that cost 1.5 ns of insertion delay.
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set core [$block getCoreArea]

# A free site for a new cell near x y, searched row by row outwards, off hard placement
# blockages (the keep-out and its edge strips) where one is in reach. A point deep inside the
# keep-out has none, and then the site is searched among the cells alone, as before, and the
# legalization at the end of this stage moves the cell out.
proc free_site {x y width} {
  global block dbu
  set reach [expr {150 * $dbu}]
  set near {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
      lappend near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set site [search_site $x $y $width [concat $near $blocked]]
  if {$site eq ""} {
    set site [search_site $x $y $width $near]
  }
  if {$site eq ""} {
    error "no free site near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
  }
  return $site
}

proc search_site {x y width obstacles} {
  global site_dbu row_dbu core
  set column [expr {($x - [$core xMin]) / $site_dbu}]
  set row [expr {($y - [$core yMin]) / $row_dbu}]
  foreach rows {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    foreach sites {0 10 -10 20 -20 30 -30 40 -40 60 -60 80 -80 100 -100} {
      set left [expr {[$core xMin] + ($column + $sites) * $site_dbu}]
      set bottom [expr {[$core yMin] + ($row + $rows) * $row_dbu}]
      set right [expr {$left + $width}]
      set top [expr {$bottom + $row_dbu}]
      if {$left < [$core xMin] || $right > [$core xMax] || $bottom < [$core yMin] || $top > [$core yMax]} continue
      set taken 0
      foreach other $obstacles {
        lassign $other other_left other_bottom other_right other_top
        if {$other_left < $right && $other_right > $left && $other_bottom < $top && $other_top > $bottom} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        return [list $left $bottom]
      }
    }
  }
  return ""
}

# The orientation of the row whose bottom edge is at y.
proc row_orient {y} {
  global block
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  error "no row at [expr {$y / 1000.0}] um"
}

set roots {}
foreach clock {clk_core clk_ctrl} {
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - 20 * $site_dbu)}]
  set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - $row_dbu)}]
  lassign [free_site $x $y [$root_master getWidth]] left bottom
  insert_buffer -net $clock -buffer_cell sky130_fd_sc_hd__clkbuf_16 -buffer_name ${clock}_root -net_name ${clock}_root \
    -location [list [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
  set port_loads [[[$block findBTerm $clock] getNet] getITerms]
  if {[llength $port_loads] != 1} {
    error "$clock drives [llength $port_loads] pins after its root buffer"
  }
  set root [[lindex $port_loads 0] getInst]
  # The buffer is fixed, so detailed placement won't flip it: it takes its row's orientation here.
  # Left at R0 on a flipped row in the seventh run, clk_core's root buffer joined vccd1 to vssd1.
  $root setOrient [row_orient $bottom]
  $root setLocation $left $bottom
  $root setPlacementStatus FIRM
  # The builder takes a clock buffer that timing repair inserted for the top of an existing tree and
  # then skips the net (CTS-0105). This one belongs to the floorplan's clock structure.
  $root setSourceType NETLIST
  lappend roots $root
  puts [format "%s root buffer at %.2f %.2f um" $clock [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
}

# Clock trees
# Non-default rules are left off, because repair_timing then stops with ODB-0445.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -apply_ndr none
foreach root $roots {
  $root setPlacementStatus FIRM
}

# The builder leaves its buffers and dummy loads where it computed them, some inside the keep-out,
# and the legalization at the end of this stage used to move a leaf and its dummy load out to
# different edges. They are legalized here, before the loads and leaves are looked at.
detailed_placement
global_connect

# A clock cell with no output net: one of the builder's dummy loads.
proc dummy_load {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__clk(inv|buf)_\d+$} $name]} {
    return 0
  }
  set output [$inst findITerm [expr {[string match *clkinv* $name] ? "Y" : "X"}]]
  return [expr {$output ne "NULL" && [$output getNet] eq "NULL"}]
}

# Dummy loads
# The builder's dummy loads (clock cells with no output net) balance a leaf's capacitance and are
# put at the centre of its cluster. Where a cluster straddles the keep-out, that centre lies inside
# it and legalization moves the load to the keep-out's far edge: in the seventh run clkload177 sat
# 540 um east of the one flop left on its split leaf, whose clock pin then read 300 ps at tt.
# Each dummy load more than 50 um from the buffer that drives it is put beside that buffer
# (in that run 4 of 485 were, the others within 50 um).
set moved_loads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__clk(inv|buf)_\d+$} [$master getName]]} continue
  set output [$inst findITerm [expr {[string match *clkinv* [$master getName]] ? "Y" : "X"}]]
  if {$output eq "NULL" || [$output getNet] ne "NULL"} continue
  set input_net [[$inst findITerm A] getNet]
  if {$input_net eq "NULL"} continue
  set driver [$input_net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [$inst getLocation] load_x load_y
  if {abs($load_x - $driver_x) + abs($load_y - $driver_y) <= 50 * $dbu} continue
  lassign [free_site $driver_x $driver_y [$master getWidth]] left bottom
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  incr moved_loads
}
puts "dummy loads put beside their drivers: $moved_loads"

# The nearest leaf buffer of clk_core that no clock gate sits above.
proc ungated_leaf {net} {
  while {[$net getBTermCount] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set driver [$driver getInst]
    if {![regexp {^sky130_fd_sc_hd__clk(buf|inv)_\d+$} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core"}]
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
  # Dummy loads that the tree builder adds have no output net.
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sky130_fd_sc_hd__sdfxtp_* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0 && [ungated_leaf $net]} {
    lappend leaves $inst
  }
}

# SRAM clock buffers
# Each SRAM gets a leaf buffer of its own beside its clk0 pin, fed from the same net as the nearest
# ungated leaf, so it is clocked with the flops of that leaf. Hung on the leaf itself, a macro up to
# 570 um away slowed the edge at the leaf's own flops.
set sram_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  set leaf [lindex $best 1]
  set macro [$iterm getInst]
  set name [string map {. _ \\ "" [ _ ] _} [$macro getName]]_clock
  set buffer [odb::dbInst_create $block $sram_master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  lassign [free_site $pin_x $pin_y [$sram_master getWidth]] left bottom
  $buffer setLocation $left $bottom
  $buffer setPlacementStatus PLACED
  puts [format "%s/clk0 on %s, beside %s, %.0f um away" [$macro getName] $name [$leaf getName] [expr {[lindex $best 0] / 1000.0}]]
}

# Leaf splitting
# The builder sizes its leaf clusters by the buffer's capacitance and leaves a few of them hundreds
# of microns across (622 um in the whole run of f3c5b84), whose far clock pins then miss the clock
# pin slew limit. Clusters of a fixed size or diameter did worse on this design: 671 and 8,624
# pins over at the slow corner against 590 left to the builder. Each leaf with a pin over the limit
# is therefore split in two along its longer side, the far half going to a copy of its buffer
# that hangs on the same parent net, so both halves keep the leaf's level in the tree.
# A parent takes at most two copies. In the whole run of 5cbf830 four rounds hung up to six on
# the root buffer of one gated branch, whose delay then read 1.02 ns at the slow corner after
# extraction, and the tree's hold repair, done on estimates, missed it by 0.10 ns.
estimate_parasitics -placement
set parent_copies {}
for {set round 0} {$round < 4} {incr round} {
  set slow_leaves {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    if {[get_property $pin slew_max] > $clock_pin_slew_limit} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict set slow_leaves [$net getId] $net
    }
  }
  puts "leaf splitting, round $round: [dict size $slow_leaves] leaf nets with a clock pin over $clock_pin_slew_limit ns"
  if {[dict size $slow_leaves] == 0} break
  dict for {id net} $slow_leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    set master [$leaf getMaster]
    if {![string match sky130_fd_sc_hd__clkbuf_* [$master getName]]} continue
    set parent [[$leaf findITerm A] getNet]
    # Dummy loads stay on the leaf, beside its buffer. Split with the flops, one was left with a
    # single flop 480 um away on a leaf copy in the seventh run (clock pin slew 300 ps at tt).
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dummy_load [$iterm getInst]]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {[llength $sinks] < 2} continue
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    # A leaf whose flops lie over 300 um apart along its longer side is split at the widest gap
    # between them, and the copies' limit on its parent does not hold it back: the builder's
    # clusters can straddle the keep-out, and in the tree stage of 3845e3c two flops west of it
    # and one east of it, 720 um apart, were left on one leaf copy at 0.236 ns (slow estimate).
    set span [expr {[lindex $sinks end $axis] - [lindex $sinks 0 $axis]}]
    set wide [expr {$span > 300 * $dbu}]
    if {!$wide && [dict exists $parent_copies [$parent getId]] && [dict get $parent_copies [$parent getId]] >= 2} continue
    dict incr parent_copies [$parent getId]
    set half [expr {[llength $sinks] / 2}]
    if {$wide} {
      set widest 0
      for {set index 1} {$index < [llength $sinks]} {incr index} {
        set gap [expr {[lindex $sinks $index $axis] - [lindex $sinks [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
          set widest $gap
          set half $index
        }
      }
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set low [lrange $sinks 0 [expr {$half - 1}]]
    set high [lrange $sinks $half end]
    # The half farther from the buffer moves.
    set low_end [lindex $low 0 $axis]
    set high_end [lindex $high end $axis]
    set leaf_position [expr {$axis == 0 ? $leaf_x : $leaf_y}]
    set far [expr {abs($leaf_position - $low_end) > abs($high_end - $leaf_position) ? $low : $high}]
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    set name [$leaf getName]_split$round
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block $name]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    foreach sink $far {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    set x [expr {$sum_x / [llength $far]}]
    set y [expr {$sum_y / [llength $far]}]
    # The centre of a half whose sinks lie on two sides of a macro can fall over the macro, beyond
    # the site search's reach, so the copy then goes beside the half's sink nearest that centre.
    if {[catch {free_site $x $y [$master getWidth]} site]} {
      set nearest [lindex [lsort -integer -index 0 [lmap sink $far {
        list [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}] {*}[lrange $sink 0 1]
      }]] 0]
      puts "leaf copy $name: no free site near the centre of its sinks, put beside the nearest sink"
      set site [free_site [lindex $nearest 1] [lindex $nearest 2] [$master getWidth]]
    }
    lassign $site left bottom
    $copy setLocation $left $bottom
    $copy setPlacementStatus PLACED
  }
  global_connect
  estimate_parasitics -placement
}

# clk_ctrl latency
# The control tree is far smaller than the core tree. Buffers at its root bring its mean
# latency up to the core's at the slow corner, so paths between the clocks see little skew.
set ::clock_tree_built 1
estimate_parasitics -placement
set delay_cell sky130_fd_sc_hd__clkbuf_4
set ctrl_pin [lindex [[$block findBTerm clk_ctrl] getBPins] 0]
set ctrl_box [$ctrl_pin getBBox]
set step 0.0
for {set count 0} {$count < 40} {incr count} {
  set core_latency [mean_clock_arrival clk_core slow]
  set ctrl_latency [mean_clock_arrival clk_ctrl slow]
  puts [format "mean latency at slow: clk_core %.3f ns, clk_ctrl %.3f ns" $core_latency $ctrl_latency]
  if {$core_latency - $ctrl_latency <= $step / 2} break
  set before $ctrl_latency
  insert_buffer -buffer_cell $delay_cell -net clk_ctrl -buffer_name clk_ctrl_delay_$count \
    -location [list [expr {[$ctrl_box xMin] / 1000.0}] [expr {[$ctrl_box yMin] / 1000.0 - 20}]]
  estimate_parasitics -placement
  set step [expr {[mean_clock_arrival clk_ctrl slow] - $before}]
}
global_connect

# Constraints with the built tree
read_constraints
estimate_parasitics -placement

proc clock_report {file} {
  set report [open $file w]
  foreach corner {slow fast} {
    foreach clock {clk_core clk_ctrl} {
      puts $report [format "mean latency %-8s %-4s %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
  close $report
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 3 >> $file
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *] -filter "name == clk0"] {
    report_checks -from $pin -corner slow -path_delay max -format full_clock -digits 3 >> $file
  }
}
clock_report $reports/cts_clocks.txt
puts [exec cat $reports/cts_clocks.txt]
clock_pin_slews $reports/cts_clock_slew.txt

proc timing_report {file} {
  report_checks -corner slow -path_delay max -group_path_count 5 -digits 3 > $file
  report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $file
  foreach corner {slow fast} {
    foreach delay {max min} {
      puts "$corner $delay"
      report_checks -corner $corner -path_delay $delay -format slack_only -digits 3
      report_checks -corner $corner -path_delay $delay -format slack_only -digits 3 >> $file
    }
  }
  report_tns -max -digits 3
  report_tns -max -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file
  report_design_area >> $file
}

# Repair
# scan_en is left free, so the shift paths from each Q to the next SCD get hold repair too.
# The hold margin keeps 30 ps above the base uncertainty, for the later stepping's 60 ps.
timing_report $reports/cts_timing_before.txt
unset_case_analysis [get_ports scan_en]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 25
set_case_analysis 0 [get_ports scan_en]

# Detailed placement
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}
global_connect
estimate_parasitics -placement

clock_report $reports/cts_clocks.txt
timing_report $reports/cts_timing.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area

write_db $build/4_cts.odb
