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

# The free site whose centre is nearest x y for a new cell, searched site by site in order of
# distance, on a row and off hard placement blockages (the keep-out and its edge strips). A point
# deep inside the keep-out has none in reach, and then the site is searched among the cells alone
# anywhere in the core, and the legalization at the end of this stage moves the cell out. With
# fixed_only set, movable cells are not obstacles, and legalization moves them aside.
set site_offsets {}
for {set rows -15} {$rows <= 15} {incr rows} {
  for {set sites -100} {$sites <= 100} {incr sites} {
    lappend site_offsets [list [expr {abs($sites) * $site_dbu + abs($rows) * $row_dbu}] $sites $rows]
  }
}
set site_offsets [lsort -integer -index 0 $site_offsets]

proc free_site {x y width {fixed_only 0}} {
  global block dbu core site_dbu row_dbu
  set reach [expr {150 * $dbu}]
  set window [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  set cells {}
  foreach inst [$block getInsts] {
    if {!$fixed_only || [$inst isFixed]} {
      lappend cells [$inst getBBox]
    }
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend blockages [$blockage getBBox]
    }
  }
  set spans [row_spans $window]
  set site [search_site $x $y $width $spans [taken_sites $window [concat $cells $blockages]]]
  if {$site eq ""} {
    set core_rows {}
    for {set row 0} {[$core yMin] + ($row + 1) * $row_dbu <= [$core yMax]} {incr row} {
      dict set core_rows $row [list [list [$core xMin] [$core xMax]]]
    }
    set site [search_site $x $y $width $core_rows [taken_sites $window $cells]]
  }
  if {$site eq ""} {
    error "no free site near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
  }
  return $site
}

# Sites under the boxes, as a dict of row,site keys, within the window
proc taken_sites {window boxes} {
  global core site_dbu row_dbu
  lassign $window window_left window_bottom window_right window_top
  set taken {}
  foreach box $boxes {
    set left [expr {max([$box xMin], $window_left)}]
    set right [expr {min([$box xMax], $window_right)}]
    set bottom [expr {max([$box yMin], $window_bottom)}]
    set top [expr {min([$box yMax], $window_top)}]
    if {$left >= $right || $bottom >= $top} continue
    set first_site [expr {($left - [$core xMin]) / $site_dbu}]
    set last_site [expr {($right - [$core xMin] + $site_dbu - 1) / $site_dbu}]
    set first_row [expr {($bottom - [$core yMin]) / $row_dbu}]
    set last_row [expr {($top - [$core yMin] + $row_dbu - 1) / $row_dbu}]
    for {set row $first_row} {$row < $last_row} {incr row} {
      for {set site $first_site} {$site < $last_site} {incr site} {
        dict set taken $row,$site 1
      }
    }
  }
  return $taken
}

# Row pieces in the window, as a dict from row index to a list of left and right edges
proc row_spans {window} {
  global block core row_dbu
  lassign $window window_left window_bottom window_right window_top
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $window_left || [$box xMin] >= $window_right || [$box yMax] <= $window_bottom || [$box yMin] >= $window_top} continue
    dict lappend spans [expr {([$box yMin] - [$core yMin]) / $row_dbu}] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

proc search_site {x y width spans taken} {
  global site_dbu row_dbu core site_offsets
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
    set free 0
    foreach span [dict get $spans $row_index] {
      if {$left >= [lindex $span 0] && $left + $width <= [lindex $span 1]} {
        set free 1
      }
    }
    for {set site $left_site} {$free && $site < $left_site + $sites_wide} {incr site} {
      if {[dict exists $taken $row_index,$site]} {
        set free 0
      }
    }
    if {$free} {
      return [list $left $bottom]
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

# Fixes a clock pin's buffer on a site, in its row's orientation, and stops if the buffer's
# centre lies farther from the pin than the block's integration limit.
set port_reach 50.0
proc fix_at_pin {inst port left bottom} {
  global block dbu port_reach
  # The buffer is fixed, so detailed placement won't flip it: it takes its row's orientation here.
  # Left at R0 on a flipped row in the seventh run, clk_core's root buffer joined vccd1 to vssd1.
  $inst setOrient [row_orient $bottom]
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  set pin [$port getBBox]
  set box [$inst getBBox]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - [$pin xCenter]) + abs(([$box yMin] + [$box yMax]) / 2.0 - [$pin yCenter])) / double($dbu)}]
  if {$distance > $port_reach} {
    error [format "%s is %.1f um from the %s pin, over %.0f um" [$inst getName] $distance [$port getName] $port_reach]
  }
  puts [format "%s at %.2f %.2f um, %.1f um from its pin" [$inst getName] [expr {double($left) / $dbu}] \
    [expr {double($bottom) / $dbu}] $distance]
}

# The point of the core nearest a pin
proc pin_point {port} {
  global core
  set pin [$port getBBox]
  return [list [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax])}] \
    [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax])}]]
}

set roots {}
foreach clock {clk_core clk_ctrl} {
  set port [$block findBTerm $clock]
  lassign [free_site {*}[pin_point $port] [$root_master getWidth] 1] left bottom
  insert_buffer -net $clock -buffer_cell sky130_fd_sc_hd__clkbuf_16 -buffer_name ${clock}_root -net_name ${clock}_root \
    -location [list [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
  set port_loads [[$port getNet] getITerms]
  if {[llength $port_loads] != 1} {
    error "$clock drives [llength $port_loads] pins after its root buffer"
  }
  set root [[lindex $port_loads 0] getInst]
  fix_at_pin $root $port $left $bottom
  # The builder takes a clock buffer that timing repair inserted for the top of an existing tree and
  # then skips the net (CTS-0105). This one belongs to the floorplan's clock structure.
  $root setSourceType NETLIST
  lappend roots $root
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
set delay_width [[[ord::get_db] findMaster $delay_cell] getWidth]
set ctrl_port [$block findBTerm clk_ctrl]
set step 0.0
# Each delay buffer goes in front of the one before, so the last is the pin's first cell. Each is
# fixed at the pin, as the root buffer is.
for {set count 0} {$count < 40} {incr count} {
  set core_latency [mean_clock_arrival clk_core slow]
  set ctrl_latency [mean_clock_arrival clk_ctrl slow]
  puts [format "mean latency at slow: clk_core %.3f ns, clk_ctrl %.3f ns" $core_latency $ctrl_latency]
  if {$core_latency - $ctrl_latency <= $step / 2} break
  set before $ctrl_latency
  lassign [free_site {*}[pin_point $ctrl_port] $delay_width 1] left bottom
  insert_buffer -buffer_cell $delay_cell -net clk_ctrl -buffer_name clk_ctrl_delay_$count \
    -location [list [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
  fix_at_pin [[lindex [[$ctrl_port getNet] getITerms] 0] getInst] $ctrl_port $left $bottom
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
set output_buffers [keep_pin_nets]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 25
set_case_analysis 0 [get_ports scan_en]
restore_output_buffers $output_buffers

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
