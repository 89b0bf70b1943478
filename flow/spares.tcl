# Spare cell clusters of stx, put in on the global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cluster contents
# Each entry: function, master, count. Every cluster also has a tie cell of its own.
set spare_cells {
  nand2    sky130_fd_sc_hd__nand2_1   2
  nor2     sky130_fd_sc_hd__nor2_1    2
  inverter sky130_fd_sc_hd__inv_1     2
  mux2     sky130_fd_sc_hd__mux2_1    1
  a21oi    sky130_fd_sc_hd__a21oi_1   1
  o21ai    sky130_fd_sc_hd__o21ai_0   1
  xor2     sky130_fd_sc_hd__xor2_1    1
  buffer   sky130_fd_sc_hd__buf_4     1
  flop     sky130_fd_sc_hd__sdfxtp_1  2
  diode    sky130_fd_sc_hd__diode_2   3
}
set spare_tie sky130_fd_sc_hd__conb_1
set spare_units {axis_in prefix window dp_best backtrack merge objacc axis_out regs}
set spare_fraction 0.01

set cluster_area [expr {[[$db findMaster $spare_tie] getWidth] * [[$db findMaster $spare_tie] getHeight]}]
foreach {function master count} $spare_cells {
  set cell [$db findMaster $master]
  set cluster_area [expr {$cluster_area + $count * [$cell getWidth] * [$cell getHeight]}]
}
set cluster_area [expr {$cluster_area / double($dbu * $dbu)}]

# Logic area by unit
# Movable cells only: taps and macros are fixed.
set movable_area 0.0
set points {}
foreach unit $spare_units {
  dict set unit_area $unit 0.0
  dict set unit_cells $unit 0
  dict set points $unit {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set movable_area [expr {$movable_area + $area}]
  set unit [lindex [split [$inst getName] .] 0]
  if {![dict exists $unit_area $unit]} continue
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  dict incr unit_cells $unit
  set box [$inst getBBox]
  dict lappend points $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $area]
}
set units_area 0.0
foreach unit $spare_units {
  if {[dict get $unit_cells $unit] == 0} {
    error "spare cells: no cell of unit $unit"
  }
  set units_area [expr {$units_area + [dict get $unit_area $unit]}]
}

# Clusters by unit
# Each unit gets its share of the total by area and at least one cluster, and the remainder goes
# to the largest fractions.
set clusters [expr {max(1, round($spare_fraction * $movable_area / $cluster_area))}]
set given 0
set fractions {}
foreach unit $spare_units {
  set share [expr {$clusters * [dict get $unit_area $unit] / $units_area}]
  dict set unit_clusters $unit [expr {max(1, int($share))}]
  incr given [dict get $unit_clusters $unit]
  lappend fractions [list $unit [expr {$share - int($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $fractions] {
  if {$given >= $clusters} break
  dict incr unit_clusters [lindex $entry 0]
  incr given
}

# Unit clocks
# A spare flop takes the clock port net that most of its unit's flops are on before the tree.
# Gated branches are left out, so a spare flop keeps running whatever the unit's clock gates do.
set clock_counts {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} continue
  set unit [lindex [split [$inst getName] .] 0]
  set net [[$inst findITerm CLK] getNet]
  if {$unit in $spare_units && $net ne "NULL" && [$net getBTermCount] > 0} {
    dict incr clock_counts [list $unit [$net getName]]
  }
}
foreach unit $spare_units {
  set best {}
  dict for {key count} $clock_counts {
    if {[lindex $key 0] eq $unit && ($best eq "" || $count > [lindex $best 1])} {
      set best [list [lindex $key 1] $count]
    }
  }
  if {$best eq ""} {
    error "spare cells: no flop of unit $unit is on a clock port net"
  }
  dict set unit_clock $unit [$block findNet [lindex $best 0]]
}
set scan_enable [$block findNet scan_en]

# Cluster layout
# The cells are dealt to three rows, widest first into the shortest row, and the tie cell keeps
# the one site of padding that placement gives it on each side.
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set layout_rows 3
set members {}
foreach {function master count} $spare_cells {
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list ${function}_$index $master [[$db findMaster $master] getWidth]]
  }
}
lappend members [list tie $spare_tie [expr {[[$db findMaster $spare_tie] getWidth] + 2 * $site_dbu}]]
set row_widths [lrepeat $layout_rows 0]
set layout {}
foreach member [lsort -integer -decreasing -index 2 $members] {
  lassign $member suffix master width
  set row 0
  for {set index 1} {$index < $layout_rows} {incr index} {
    if {[lindex $row_widths $index] < [lindex $row_widths $row]} {
      set row $index
    }
  }
  lappend layout [list $suffix $master $row [lindex $row_widths $row]]
  lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
}
set layout_width [tcl::mathfunc::max {*}$row_widths]
set layout_height [expr {$layout_rows * $row_dbu}]

# Places to avoid
# The keep-out, macro channels and macros, each with a margin, and the clusters placed so far
# with the spacing between clusters.
set cluster_spacing [expr {30 * $dbu}]
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set margin [expr {([$blockage isSoft] ? 5 : 10) * $dbu}]
  lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {10 * $dbu}]
  lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc cluster_fits {left bottom} {
  global obstacles core layout_width layout_height dbu
  set right [expr {$left + $layout_width}]
  set top [expr {$bottom + $layout_height}]
  set margin [expr {5 * $dbu}]
  if {$left < [$core xMin] + $margin || $right > [$core xMax] - $margin || $bottom < [$core yMin] + $margin || $top > [$core yMax] - $margin} {
    return 0
  }
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      return 0
    }
  }
  return 1
}

# Equal-area groups
# A unit's cells are cut in two along the longer side of their bounding box, in proportion to the
# clusters on each side, until each group takes one cluster. The clusters so follow the density
# of the placed logic.
proc area_groups {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set total 0.0
  foreach point $points {
    set total [expr {$total + [lindex $point 2]}]
  }
  set first [expr {$count / 2}]
  set target [expr {$total * $first / $count}]
  set sum 0.0
  set cut 0
  foreach point $points {
    set sum [expr {$sum + [lindex $point 2]}]
    incr cut
    if {$sum >= $target} break
  }
  set cut [expr {min(max($cut, 1), [llength $points] - 1)}]
  return [concat [area_groups [lrange $points 0 [expr {$cut - 1}]] $first] \
    [area_groups [lrange $points $cut end] [expr {$count - $first}]]]
}

# Cluster sites
# Each cluster goes to the first cell of its group, nearest the group's centre of area, at which
# the whole cluster clears the places to avoid.
set sites {}
foreach unit $spare_units {
  set index 0
  foreach group [area_groups [dict get $points $unit] [dict get $unit_clusters $unit]] {
    set sum_x 0.0
    set sum_y 0.0
    set total 0.0
    foreach point $group {
      lassign $point x y area
      set sum_x [expr {$sum_x + $x * $area}]
      set sum_y [expr {$sum_y + $y * $area}]
      set total [expr {$total + $area}]
    }
    set centre_x [expr {$sum_x / $total}]
    set centre_y [expr {$sum_y / $total}]
    set ranked [lsort -real -index 3 [lmap point $group {
      list {*}$point [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
    }]]
    set found {}
    foreach point $ranked {
      lassign $point x y
      set column [expr {round(($x - $layout_width / 2 - [$core xMin]) / double($site_dbu))}]
      set row [expr {round(($y - $layout_height / 2 - [$core yMin]) / double($row_dbu))}]
      set left [expr {[$core xMin] + $column * $site_dbu}]
      set bottom [expr {[$core yMin] + $row * $row_dbu}]
      if {[cluster_fits $left $bottom]} {
        set found [list $left $bottom]
        break
      }
    }
    if {$found eq ""} {
      error "spare cells: no room for cluster $index of $unit"
    }
    lassign $found left bottom
    lappend obstacles [list [expr {$left - $cluster_spacing}] [expr {$bottom - $cluster_spacing}] \
      [expr {$left + $layout_width + $cluster_spacing}] [expr {$bottom + $layout_height + $cluster_spacing}]]
    lappend sites [list $unit $index $left $bottom]
    incr index
  }
}

# Row orientations
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Cells and connections
# Gate inputs and flop D pins take the cluster's tie-low net. Gate outputs and diode pins stay
# open. A flop's SCD and SCE take scan_en as every flop's do until the chains are stitched.
set kept {}
foreach site $sites {
  lassign $site unit index left bottom
  set prefix spare_${unit}_$index
  set low [odb::dbNet_create $block ${prefix}_low]
  foreach member $layout {
    lassign $member suffix master row offset
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$suffix]
    set y [expr {$bottom + $row * $row_dbu}]
    set x [expr {$left + $offset + ($suffix eq "tie" ? $site_dbu : 0)}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$suffix eq "tie"} {
      [$inst findITerm LO] connect $low
      lappend kept $inst
    } elseif {[string match flop_* $suffix]} {
      [$inst findITerm CLK] connect [dict get $unit_clock $unit]
      [$inst findITerm D] connect $low
      [$inst findITerm SCD] connect $scan_enable
      [$inst findITerm SCE] connect $scan_enable
    } elseif {[string match diode_* $suffix]} {
      lappend kept $inst
    } else {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $low
        }
      }
      lappend kept $inst
    }
  }
}

# Supply pins and dont_touch
# global_connect passes over a dont_touch instance, so the supply pins are tied first. The scan
# stage's tie fanout repair passes over a dont_touch tie cell, so each cluster keeps its own. The
# flops stay free of dont_touch, because the clock tree builder reconnects every sink's clock pin.
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
odb::dbIntProperty_create $block spare_clusters [llength $sites]

# Report
set spare_count [llength $layout]
set report [open $reports/spares.txt w]
puts $report "Spare cells by unit, written by flow/spares.tcl on the global placement"
puts $report [format "movable cells %.0f um2, cluster %d cells %.1f um2, %d clusters" \
  $movable_area $spare_count $cluster_area [llength $sites]]
puts $report [format "%-10s %7s %10s %8s %7s %9s %6s  %s" unit cells "area um2" clusters spares "spare um2" "%" clock]
set total_clusters 0
foreach unit $spare_units {
  set count [dict get $unit_clusters $unit]
  incr total_clusters $count
  puts $report [format "%-10s %7d %10.0f %8d %7d %9.1f %6.2f  %s" $unit [dict get $unit_cells $unit] \
    [dict get $unit_area $unit] $count [expr {$count * $spare_count}] [expr {$count * $cluster_area}] \
    [expr {100 * $count * $cluster_area / [dict get $unit_area $unit]}] [[dict get $unit_clock $unit] getName]]
}
puts $report [format "%-10s %7s %10.0f %8d %7d %9.1f %6.2f  %s" total "" $movable_area $total_clusters \
  [expr {$total_clusters * $spare_count}] [expr {$total_clusters * $cluster_area}] \
  [expr {100 * $total_clusters * $cluster_area / $movable_area}] "of all movable cells"]
puts $report ""
puts $report [format "%-24s %10s %10s" cluster "x um" "y um"]
foreach site $sites {
  lassign $site unit index left bottom
  puts $report [format "%-24s %10.2f %10.2f" spare_${unit}_$index [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
}
close $report
puts [exec head -[expr {[llength $spare_units] + 4}] $reports/spares.txt]
