# Floorplan of stx: scan flops, outline, keep-out, macros, pins and taps
source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design stx

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
# The kit's scan flops have two more pins than the plain ones, so odb refuses swapMaster.
# Each flop is rebuilt under its own name with its nets. SCE and SCD both take scan_en until
# the chains are stitched, which holds them constant in every mode and keeps them out of timing.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__dfxtp_(\d)$} $master_name -> drive]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__sdfxtp_$drive] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan flops: $swapped"
read_constraints

# Measured area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# Utilization counts cells, taps and macros over the core less the keep-out, and the routed
# layout must reach the target after the late growth. Taps fill one
# site in every 2 x 14 um of each free row, so they are estimated from the free area.
set tap_density [expr {$site_width / (2.0 * $tap_distance)}]
proc utilization_at {die_height} {
  global aspect_ratio core_inset keepout_fraction cell_area macro_area place_growth tap_density
  set die_width [expr {$aspect_ratio * $die_height}]
  set core [expr {($die_width - 2 * $core_inset) * ($die_height - 2 * $core_inset)}]
  set keepout [expr {$keepout_fraction * $die_width * $die_height}]
  set free [expr {$core - $keepout - $macro_area}]
  return [expr {($cell_area * $place_growth + $tap_density * $free + $macro_area) / ($core - $keepout)}]
}
set low 200.0
set high 10000.0
while {$high - $low > 0.01} {
  set middle [expr {($low + $high) / 2}]
  if {[utilization_at $middle] > $utilization - $late_growth} {
    set low $middle
  } else {
    set high $middle
  }
}

# Rows and sites are counted from the die origin, so the core edges are snapped to them.
set core_bottom [expr {ceil($core_inset / $row_height) * $row_height}]
set core_left [expr {ceil($core_inset / $site_width) * $site_width}]
set rows [expr {int(round(($high - 2 * $core_bottom) / $row_height))}]
set core_top [expr {$core_bottom + $rows * $row_height}]
# The north macros' top edges snap down to the routing grid (see Macro rows), and the strip left
# above them must stay narrow: with 5.24 um, at a core top of 1,841.44 um, pdngen found no room
# for the met4 straps in it (PDN-0179), while 1.26 um had served. Rows are added until the strip
# is under 1.5 um, which lowers utilization a little.
while {fmod($core_top - $macro_top_offset, $gcell) > 1.5} {
  incr rows
  set core_top [expr {$core_bottom + $rows * $row_height}]
}
set die_height [expr {$core_top + $core_bottom}]
set die_width [expr {$aspect_ratio * $die_height}]
set core_right [expr {$core_left + floor(($die_width - 2 * $core_left) / $site_width) * $site_width}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] -site $site
make_tracks

proc um {value} {
  global dbu
  return [expr {int(round($value * $dbu))}]
}

# Monitor keep-out
# The keep-out is snapped to whole sites and rows so that row cutting leaves no slivers.
set side [expr {sqrt($keepout_fraction * $die_width * $die_height)}]
set keep_left [expr {$core_left + round(($die_width / 3.0 - $side / 2 - $core_left) / $site_width) * $site_width}]
set keep_right [expr {$keep_left + round($side / $site_width) * $site_width}]
set keep_bottom [expr {$core_bottom + round(($die_height / 2.0 - $side / 2 - $core_bottom) / $row_height) * $row_height}]
set keep_top [expr {$keep_bottom + round($side / $row_height) * $row_height}]
set keepout [odb::dbBlockage_create $block [um $keep_left] [um $keep_bottom] [um $keep_right] [um $keep_top]]
foreach layer {met1 met2 met3} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    [um $keep_left] [um $keep_bottom] [um $keep_right] [um $keep_top]
}
# Tapcell cuts rows only at macros, so rows are split at the keep-out here. The rows that
# touch it are split too, because their rails would otherwise reach 0.24 um into it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > [um $keep_top] || [$box yMax] < [um $keep_bottom]} continue
  set name [$row getName]
  set row_site [$row getSite]
  set site_dbu [$row_site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set sites_west [expr {([um $keep_left] - $origin_x) / $site_dbu}]
  set east_x [um $keep_right]
  set sites_east [expr {([$box xMax] - $east_x) / $site_dbu}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient HORIZONTAL $sites_west $site_dbu
  odb::dbRow_create $block ${name}_east $row_site $east_x $origin_y $orient HORIZONTAL $sites_east $site_dbu
}

# Monitor band
# The monitor's via stacks reach met4 and met5 in a met4 band over the middle of the keep-out,
# from x 1207.615 to 1289.035 um over its height with this outline. The band's edges lie halfway
# between straps, and its six straps (three pitches, 81.42 um) leave 85 % of the keep-out's width
# to signals, which can cross it on met4 alone.
# pdngen cuts a strap wherever an obstruction comes within the met4 spacing of it: one obstruction
# over the whole band cut the six straps over the keep-out and dropped their 117 vias to met5. The
# band is therefore obstructed between the straps, one manufacturing grid step clear of that
# spacing, which leaves no room for a signal wire beside a strap. Strap pitch, width and offset
# (from the core's west edge) are those of pdn.tcl.
set met4 [[$db getTech] findLayer met4]
set strap_pitch 27.14
set strap_width 1.6
set band_pitches 3
set strap_step [expr {$strap_pitch / 2}]
set band_middle [expr {$core_left + (floor((($keep_left + $keep_right) / 2 - $core_left) / $strap_step) + 0.5) * $strap_step}]
set band_left [expr {$band_middle - $band_pitches * $strap_step}]
set band_right [expr {$band_middle + $band_pitches * $strap_step}]
set clearance [expr {$strap_width / 2 + ([$met4 getSpacing] + [[$db getTech] getManufacturingGrid]) / double($dbu)}]
set west $band_left
for {set strap 1} {$strap <= 2 * $band_pitches} {incr strap} {
  set centre [expr {$band_left + ($strap - 0.5) * $strap_step}]
  odb::dbObstruction_create $block $met4 [um $west] [um $keep_bottom] [um [expr {$centre - $clearance}]] [um $keep_top]
  set west [expr {$centre + $clearance}]
}
odb::dbObstruction_create $block $met4 [um $west] [um $keep_bottom] [um $band_right] [um $keep_top]

# Macro rows
# Each macro's top edge is held 0.8 um above a routing cell boundary, which leaves it less
# than one routing cell off its core edge. That strip is blocked, so it holds no untapped cells.
proc grid_top {limit} {
  global gcell macro_top_offset
  set above [expr {fmod($limit - $macro_top_offset, $gcell)}]
  return [expr {round(($limit - $above) * 200) / 200.0}]
}
set step [expr {ceil($macro_gap / $site_width) * $site_width}]
# Each macro's west edge lies on a met4 track, so that its pins keep one offset from the tracks
# wherever the row moves. The tenth run routed cleanly with every macro but one so placed; the
# whole run of 023cebc, whose wider core moved the north row by 59 sites, half a met4 pitch, left
# a met4 spacing violation at merge.list[1]'s dout0[15] that five rounds of routing kept.
set met4_grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer met4]]
set met4_xs [$met4_grid getGridX]
set met4_origin [expr {[lindex $met4_xs 0] / double($dbu)}]
set met4_pitch [expr {([lindex $met4_xs 1] - [lindex $met4_xs 0]) / double($dbu)}]
proc on_met4_track {x direction} {
  global met4_origin met4_pitch
  set tracks [expr {($x - $met4_origin) / $met4_pitch}]
  set tracks [expr {$direction eq "east" ? ceil($tracks - 1e-6) : floor($tracks + 1e-6)}]
  return [expr {round(($met4_origin + $tracks * $met4_pitch) * 1000) / 1000.0}]
}

# South row
# Mirrored, so that port 0 on the bottom edge of the macro faces the central band.
set x [expr {$core_left + $step}]
set south_top 0.0
foreach {name master pattern} $south_row {
  set inst [find_macro $master $pattern]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [on_met4_track $x east]
  set top [grid_top [expr {$core_bottom + $height + $gcell - 0.005}]]
  set y [expr {$top - $height}]
  $inst setOrient MX
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  if {$y > $core_bottom} {
    odb::dbBlockage_create $block [um $x] [um $core_bottom] [um [expr {$x + $width}]] [um $y]
  }
  set south_top [expr {max($south_top, $top)}]
  puts [format "macro %-13s %-40s MX %9.3f %9.3f" $name [$inst getName] $x $y]
  set x [expr {$x + ceil($width / $site_width) * $site_width + $step}]
}
if {$x - $step > $core_right - $macro_gap} {
  error "south macro row does not fit the core"
}

# North row
# Upright, packed against the east end, port 0 facing south.
set east_first {}
foreach {name master pattern} $north_row {
  set east_first [linsert $east_first 0 [list $name $master $pattern]]
}
set x [expr {$core_right - $step}]
set north_bottom $die_height
foreach entry $east_first {
  lassign $entry name master pattern
  set inst [find_macro $master $pattern]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [on_met4_track [expr {$x - ceil($width / $site_width) * $site_width}] west]
  set top [grid_top $core_top]
  set y [expr {$top - $height}]
  $inst setOrient R0
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  if {$top < $core_top} {
    odb::dbBlockage_create $block [um $x] [um $top] [um [expr {$x + $width}]] [um $core_top]
  }
  set north_bottom [expr {min($north_bottom, $y)}]
  puts [format "macro %-13s %-40s R0 %9.3f %9.3f" $name [$inst getName] $x $y]
  set x [expr {$x - $step}]
}
if {$north_bottom < $keep_top || $south_top > $keep_bottom} {
  error "macro rows reach the keep-out"
}

# Taps
# Rows are cut at the macros and at the keep-out, so the keep-out gets no rails either.
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x 2 -halo_width_y 2

# Channel blockages
# Soft blockages keep global placement out of the channels between macros, whose mouths
# would otherwise overflow in global routing.
foreach row {south north} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {($row eq "south") == ([$box yMin] < [um [expr {$die_height / 2}]])} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes [expr {$i - 1}]] west_x0 west_y0 west_x1 west_y1
    lassign [lindex $boxes $i] east_x0 east_y0 east_x1 east_y1
    if {$row eq "south"} {
      set channel [odb::dbBlockage_create $block $west_x1 [um $core_bottom] $east_x0 [expr {min($west_y1, $east_y1)}]]
    } else {
      set channel [odb::dbBlockage_create $block $west_x1 [expr {max($west_y0, $east_y0)}] $east_x0 [um $core_top]]
    }
    $channel setSoft
  }
}

# Pins
# Every port is placed at its row of pins.csv, which write_pins.tcl wrote from a placed database,
# and is held FIRM there. The rows give micrometres with every digit of the database units.
set pin_file [file join [file dirname [info script]] pins.csv]
set die [$block getDieArea]
set digits [expr {round(log10($dbu))}]
if {$dbu != 10 ** $digits} {
  error "database units of $dbu per micrometre are not a power of ten"
}
proc pin_dbu {text} {
  global dbu digits
  if {![regexp {^(\d+)(?:\.(\d+))?$} $text -> whole fraction] || [string length $fraction] > $digits} {
    error "coordinate $text is not a non-negative multiple of the database unit"
  }
  scan $whole[string range $fraction[string repeat 0 $digits] 0 [expr {$digits - 1}]] %d value
  return $value
}
set file [open $pin_file]
set lines [split [string trimright [read $file] \n] \n]
close $file
if {![string match "# Written by *" [lindex $lines 0]] || [lindex $lines 1] ne "name,layer,x_min,y_min,x_max,y_max,edge"} {
  error "$pin_file: header lines not found"
}
set problems {}
set pin_rows {}
set placed 0
set number 2
foreach line [lrange $lines 2 end] {
  incr number
  set fields [split $line ,]
  if {[llength $fields] != 7} {
    lappend problems "line $number has [llength $fields] fields"
    continue
  }
  lassign $fields name layer_name x0 y0 x1 y1 edge
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    lappend problems "line $number: the design has no signal port $name"
    continue
  }
  if {[dict exists $pin_rows $name]} {
    lappend problems "line $number places $name a second time"
    continue
  }
  dict set pin_rows $name $number
  set layer_wanted [expr {$edge in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
  if {$edge ni {west east north south} || $layer_name ne $layer_wanted} {
    lappend problems "line $number puts $name on $layer_name at edge $edge"
    continue
  }
  if {[catch {lmap value [list $x0 $y0 $x1 $y1] {pin_dbu $value}} corners]} {
    lappend problems "line $number: $corners"
    continue
  }
  lassign $corners x0 y0 x1 y1
  switch $edge {
    west {set on_edge [expr {$x0 == [$die xMin]}]}
    east {set on_edge [expr {$x1 == [$die xMax]}]}
    north {set on_edge [expr {$y1 == [$die yMax]}]}
    south {set on_edge [expr {$y0 == [$die yMin]}]}
  }
  if {$x0 >= $x1 || $y0 >= $y1 || $x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax] || !$on_edge} {
    lappend problems "line $number puts $name off the die's $edge edge"
    continue
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[$db getTech] findLayer $layer_name] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  incr placed
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $pin_rows [$bterm getName]]} {
    lappend problems "port [$bterm getName] has no row"
  }
}
if {[llength $problems] > 0} {
  puts [join $problems \n]
  error "pins not placed from $pin_file, see the lines above"
}
puts "pins: $placed placed from $pin_file"

# Reports
set report [open $reports/floorplan.txt w]
puts $report [format "die          %.2f x %.2f um" $die_width $die_height]
puts $report [format "core         %.2f %.2f %.2f %.2f um" $core_left $core_bottom $core_right $core_top]
puts $report [format "keep-out     %.2f %.2f %.2f %.2f um (%.1f um square)" $keep_left $keep_bottom $keep_right $keep_top $side]
puts $report [format "met4 band    %.3f %.2f %.3f %.2f um (%d strap pitches, obstructed between the straps)" \
  $band_left $keep_bottom $band_right $keep_top $band_pitches]
puts $report [format "pins         %d fixed, pins.csv %s" $placed [regsub {^# W} [lindex $lines 0] w]]
puts $report [format "cell area    %.0f um2 after scan swap (%d flops)" $cell_area $swapped]
puts $report [format "macro area   %.0f um2" $macro_area]
puts $report [format "growth       %.2f" $place_growth]
puts $report [format "planned      %.2f %% utilization at placement, %.2f %% routed" \
  [expr {100 * [utilization_at $die_height]}] [expr {100 * ([utilization_at $die_height] + $late_growth)}]]
close $report
report_design_area

write_db $build/2_floorplan.odb
