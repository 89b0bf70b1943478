# Floorplan and scan targets of stx, checked on a placed database
source [file join [file dirname [info script]] setup.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/4_place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc result {name passed detail} {
  global failures
  puts [format "%-5s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# The shapes of a routed wire, each as its layer names (a via's bottom and top layers) and its
# corners {xMin yMin xMax yMax}.
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend shapes $layers [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc corners_overlap {corners x0 y0 x1 y1} {
  lassign $corners xmin ymin xmax ymax
  return [expr {$xmin < $x1 && $xmax > $x0 && $ymin < $y1 && $ymax > $y0}]
}

# Keep-out
# It is the one hard placement blockage larger than 100 um on each side.
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box getDX] > 100 * $dbu && [$box getDY] > 100 * $dbu} {
    lappend keepout $box
  }
}
if {[llength $keepout] != 1} {
  puts "FAIL  keepout        [llength $keepout] keep-out blockages found in $database"
  exit 1
}
set keepout [lindex $keepout 0]
lassign [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]] keep_x0 keep_y0 keep_x1 keep_y1
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set keep_area [expr {[um [expr {$keep_x1 - $keep_x0}]] * [um [expr {$keep_y1 - $keep_y0}]]}]
set centre_x [um [expr {($keep_x0 + $keep_x1) / 2}]]
set centre_y [um [expr {($keep_y0 + $keep_y1) / 2}]]
set placed_ok [expr {abs($centre_x - [um [$die dx]] / 3.0) <= $site_width && abs($centre_y - [um [$die dy]] / 2.0) <= $row_height}]
set size_ok [expr {abs($keep_area / $die_area - $keepout_fraction) <= 0.001}]
result keepout [expr {$placed_ok && $size_ok}] [format "%.1f x %.1f um, %.2f %% of the outline, centre %.1f %.1f um" \
  [um [expr {$keep_x1 - $keep_x0}]] [um [expr {$keep_y1 - $keep_y0}]] [expr {100 * $keep_area / $die_area}] $centre_x $centre_y]

set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
    lappend inside [$inst getName]
  }
}
result keepout_cells [expr {[llength $inside] == 0}] "[llength $inside] instances inside [lrange $inside 0 4]"

set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [[$box getTechLayer] getName]
      }
      if {[llength [lsearch -all -regexp $layers {^(met1|met2|met3)$}]] == 0} continue
      if {[overlaps $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        incr shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach {layers shape} [wire_shapes $wire] {
      if {[llength [lsearch -all -regexp $layers {^(met1|met2|met3)$}]] > 0 && [corners_overlap $shape $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        incr shapes
      }
    }
  }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set blocked [expr {"met1" in $obstructed && "met2" in $obstructed && "met3" in $obstructed}]
result keepout_metal [expr {$shapes == 0 && $blocked}] "$shapes met1-met3 shapes inside, routing obstructions on [lsort $obstructed]"

# Utilization
# Cells, taps and macros over the core less the keep-out, without filler. A placed database is
# held to the target less the growth that the tree, repair and diodes add later.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set target [expr {$routed ? $utilization : $utilization - $late_growth}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set measured [expr {$cell_area / ($core_area - $keep_area)}]
result utilization [expr {abs($measured - $target) <= $utilization_tolerance}] \
  [format "%.2f %% (%s target %.1f %%, tolerance %.1f points), %.2f %% over the whole core" \
    [expr {100 * $measured}] [expr {$routed ? "routed" : "placed"}] [expr {100 * $target}] \
    [expr {100 * $utilization_tolerance}] [expr {100 * $cell_area / $core_area}]]

set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($ratio - $aspect_ratio) < 0.001}] [format "die %.2f x %.2f um, ratio %.3f" [um [$die dx]] [um [$die dy]] $ratio]

set insets [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set inset_ok 1
foreach inset $insets {
  if {$inset < $core_inset || $inset > $core_inset + $row_height} {
    set inset_ok 0
  }
}
result core_inset $inset_ok "west south east north [lmap inset $insets {format %.2f $inset}] um"

# Pins
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  }
  return none
}
set misplaced {}
set counted 0
foreach {edge patterns} [list west $west_pins east $east_pins north $north_pins] {
  foreach pattern $patterns {
    set matched 0
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [string map {\\ ""} [$bterm getName]]]} continue
      incr matched
      incr counted
      set found [edge_of $bterm]
      set box [$bterm getBBox]
      if {$found ne $edge || ($edge eq "north" && [$box xMax] > $north_pin_span * [$die dx])} {
        lappend misplaced "[$bterm getName] on $found"
      }
    }
    if {$matched == 0} {
      lappend misplaced "$pattern matches no port"
    }
  }
}
set total 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr total
  }
}
result pins [expr {[llength $misplaced] == 0 && $counted == $total}] \
  "$counted of $total ports checked, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Macros
proc macro_check {row orient} {
  global block dbu core die macro_gap gcell macro_top_offset site_width
  set problems {}
  set boxes {}
  foreach {name master pattern} $row {
    if {[catch {find_macro $master $pattern} inst]} {
      lappend problems $inst
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      lappend problems "$name is [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
    set top [expr {[$box yMax] / double($dbu)}]
    set residue [expr {fmod($top - $macro_top_offset, $gcell)}]
    if {min($residue, $gcell - $residue) > 0.005} {
      lappend problems [format "%s top edge %.3f is %.3f um off the routing grid" $name $top $residue]
    }
    if {([$box xMin] - [$core xMin]) % int(round($site_width * $dbu)) != 0 || [$box yMin] % 5 != 0} {
      lappend problems "$name is off the placement grid"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend problems "$name leaves the core"
    }
    if {$orient eq "MX" && [$box yMin] - [$core yMin] >= $gcell * $dbu} {
      lappend problems "$name is not flush with the south core edge"
    }
    if {$orient eq "R0" && [$core yMax] - [$box yMax] >= $gcell * $dbu} {
      lappend problems "$name is not flush with the north core edge"
    }
    lappend boxes [list [$box xMin] [$box xMax] $name]
  }
  set boxes [lsort -integer -index 0 $boxes]
  set gaps {}
  set previous [$core xMin]
  foreach box $boxes {
    lappend gaps [expr {([lindex $box 0] - $previous) / double($dbu)}]
    set previous [lindex $box 1]
  }
  lappend gaps [expr {([$core xMax] - $previous) / double($dbu)}]
  foreach gap [lrange $gaps 0 end-1] {
    if {$gap < $macro_gap} {
      lappend problems [format "gap of %.2f um" $gap]
    }
  }
  if {[lindex $gaps end] < $macro_gap} {
    lappend problems [format "east gap of %.2f um" [lindex $gaps end]]
  }
  return [list $problems $gaps]
}
lassign [macro_check $south_row MX] problems gaps
result south_macros [expr {[llength $problems] == 0}] "gaps [lmap gap $gaps {format %.1f $gap}] um [join $problems {, }]"
lassign [macro_check $north_row R0] problems gaps
result north_macros [expr {[llength $problems] == 0}] "gaps [lmap gap $gaps {format %.1f $gap}] um [join $problems {, }]"

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set clashes 0
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set box [$second getBBox]
    if {[overlaps [$first getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      incr clashes
    }
  }
}
result macro_count [expr {[llength $macros] == 9 && $clashes == 0}] "[llength $macros] macros, [expr {$clashes / 2}] overlapping pairs"

# Routing layers
set tech [[ord::get_db] getTech]
set highest 0
foreach range [list $signal_layers $clock_layers] {
  foreach layer [split $range -] {
    set highest [expr {max($highest, [[$tech findLayer $layer] getRoutingLevel])}]
  }
}
set above 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach {layers shape} [wire_shapes $wire] {
    foreach layer $layers {
      if {[[$tech findLayer $layer] getRoutingLevel] > $highest} {
        incr above
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $highest} {
        incr above
      }
    }
  }
}
result routing_layers [expr {[[$tech findLayer met4] getRoutingLevel] == $highest && $above == 0}] \
  "signals $signal_layers, clocks $clock_layers, $above signal shapes above met4"

# Scan
set flops 0
set plain 0
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__dfxtp_* $master]} {
    incr plain
  }
  if {![string match sky130_fd_sc_hd__sdfxtp_* $master]} continue
  incr flops
  set net [[$inst findITerm SCD] getNet]
  if {$net ne "NULL" && [$net getName] ne "scan_en"} {
    incr stitched
  }
}
# A database from before stitching has every SCD on scan_en, and one from after has none there.
set scan_chains_stitched [expr {$stitched > 0}]
if {$scan_chains_stitched} {
  set chains 0
  set outputs 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[string match scan_in* [$bterm getName]] && [$net getITermCount] > 0} {
      incr chains
    }
    if {[string match scan_out* [$bterm getName]]} {
      # Back through the port buffer and any repair buffers to the last flop.
      set driver [$net getFirstOutput]
      while {$driver ne "NULL" && [regexp {__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [[[$driver getInst] getMaster] getName]]} {
        set driver [[[$driver getInst] findITerm A] getNet]
        set driver [expr {$driver eq "NULL" ? "NULL" : [$driver getFirstOutput]}]
      }
      if {$driver ne "NULL" && [string match sky130_fd_sc_hd__sdfxtp_* [[[$driver getInst] getMaster] getName]]} {
        incr outputs
      }
    }
  }
  result scan [expr {$plain == 0 && $chains == $scan_chains && $outputs == $scan_chains && $stitched == $flops}] \
    "$flops scan flops, $plain plain flops, $chains of $scan_chains chains fed, $outputs driven by a flop, $stitched flops stitched"
} else {
  result scan [expr {$plain == 0 && $flops > 0 && $stitched == 0}] \
    "$flops scan flops, $plain plain flops, chains not stitched at this stage (count not checked)"
}

# Spare cells
# The place stage records its cluster count on the block, and a database from before that stage
# (without the keep-out's edge strips, which the same stage adds) has no spare cells yet.
set spare_mix {nand2 2 nor2 2 inverter 2 mux2 1 a21oi 1 o21ai 1 xor2 1 buffer 1 flop 2 diode 3 tie 1}
set spare_masters {
  nand2 nand2_1 nor2 nor2_1 inverter inv_1 mux2 mux2_1 a21oi a21oi_1 o21ai o21ai_0 xor2 xor2_1
  buffer buf_4 flop sdfxtp_* diode diode_2 tie conb_1
}
# Legalization spreads a cluster of 16 x 8 um a little, and a cluster wider than this is no longer
# one place for a fix.
set spare_cluster_span 40.0
set placed_stage 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box yMin] == $keep_y0 && [$box yMax] == $keep_y1 && [$box getDX] < 10 * $site_width * $dbu} {
    set placed_stage 1
  }
}
set spare_property [odb::dbIntProperty_find $block spare_clusters]
set expected [expr {$spare_property eq "NULL" ? 0 : [$spare_property getValue]}]
set pattern "^spare_(.+)_(\\d+)_([join [dict keys $spare_mix] |])(?:_\\d+)?\$"
set members {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName] -> unit index function]} {
    dict lappend members [list $unit $index] [list $function $inst]
  }
}
set problems {}
if {$placed_stage && $expected == 0} {
  lappend problems "no cluster count recorded by the place stage"
}
if {[dict size $members] != $expected} {
  lappend problems "[dict size $members] clusters found"
}
set open_outputs 0
set spare_flops 0
set stitched_spares 0
set flop_ports {}
set widest 0.0

proc clock_source {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[$net getBTermCount] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return undriven
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {__(clkbuf|buf|clkinv|inv)_\d+$} $master]} {
      return $master
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return unknown
}

dict for {key cells} $members {
  lassign $key unit index
  set name spare_${unit}_$index
  set counts {}
  foreach entry $cells {
    dict incr counts [lindex $entry 0]
  }
  foreach {function count} $spare_mix {
    if {![dict exists $counts $function] || [dict get $counts $function] != $count} {
      lappend problems "$name has [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}] $function"
    }
  }
  set tie [$block findInst ${name}_tie]
  set low [expr {$tie eq "NULL" ? "NULL" : [[$tie findITerm LO] getNet]}]
  if {$low eq "NULL"} {
    lappend problems "$name has no tie-low net"
    continue
  }
  set x0 {}
  foreach entry $cells {
    lassign $entry function inst
    set cell [$inst getName]
    if {![string match sky130_fd_sc_hd__[dict get $spare_masters $function] [[$inst getMaster] getName]]} {
      lappend problems "$cell is [[$inst getMaster] getName]"
    }
    if {[$inst isDoNotTouch] != ($function ne "flop")} {
      lappend problems "$cell dont_touch [$inst isDoNotTouch]"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      set type [$mterm getSigType]
      if {$type in {POWER GROUND}} {
        set supply [expr {$type eq "POWER" ? "vccd1" : "vssd1"}]
        if {$net eq "NULL" || [$net getName] ne $supply} {
          lappend problems "$cell/[$mterm getName] not on $supply"
        }
        continue
      }
      set pin [$mterm getName]
      if {$function eq "diode" || $function eq "tie" && $pin eq "HI"} {
        if {$net ne "NULL"} {
          lappend problems "$cell/$pin is connected"
        }
      } elseif {$function eq "flop"} {
        if {$pin eq "D" && $net ne $low} {
          lappend problems "$cell/D is not tied low"
        }
        if {$pin eq "SCD" && $net ne "NULL" && [$net getName] ne "scan_en"} {
          incr stitched_spares
        }
        if {$pin eq "CLK"} {
          dict lappend flop_ports $unit [clock_source $net]
        }
      } elseif {[$mterm getIoType] eq "INPUT" && $function ne "tie"} {
        if {$net ne $low} {
          lappend problems "$cell/$pin is not tied low"
        }
      } elseif {[$mterm getIoType] eq "OUTPUT" && $function ne "tie"} {
        if {$net eq "NULL"} {
          incr open_outputs
        } else {
          lappend problems "$cell/$pin is connected"
        }
      }
    }
    if {$function eq "flop"} {
      incr spare_flops
    }
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    foreach blockage [$block getBlockages] {
      set other [$blockage getBBox]
      if {[overlaps $box [$other xMin] [$other yMin] [$other xMax] [$other yMax]]} {
        lappend problems "$cell is on a placement blockage"
      }
    }
    foreach macro $macros {
      set other [$macro getBBox]
      if {[overlaps $box [$other xMin] [$other yMin] [$other xMax] [$other yMax]]} {
        lappend problems "$cell is over [$macro getName]"
      }
    }
  }
  set span [um [expr {max($x1 - $x0, $y1 - $y0)}]]
  set widest [expr {max($widest, $span)}]
  if {$span > $spare_cluster_span} {
    lappend problems [format "%s spans %.1f um" $name $span]
  }
}
# Spare flops run on their unit's clock port, through clock buffers alone.
dict for {unit sources} $flop_ports {
  set sources [lsort -unique $sources]
  if {[llength $sources] != 1 || [lindex $sources 0] ni {clk_core clk_ctrl}} {
    lappend problems "spare flops of $unit clocked from $sources"
  }
}
if {$scan_chains_stitched && $stitched_spares != $spare_flops} {
  lappend problems "[expr {$spare_flops - $stitched_spares}] spare flops not stitched"
}
result spares [expr {[llength $problems] == 0}] [format "%d of %d clusters, %d flops (%d stitched), %d open outputs, widest %.1f um %s" \
  [dict size $members] $expected $spare_flops $stitched_spares $open_outputs $widest [join [lrange $problems 0 4] {, }]]

puts "checked $database"
if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
