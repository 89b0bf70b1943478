# Same-net notches at SRAM pins
# The SRAM data pins on the macros' edges are off the met4 tracks, and the detailed router reaches
# some of them with a jog just below the macro, leaving a notch 0.11 um high between the jog and the
# pin. The router reports it as a metal spacing violation of that net alone and can't clear it by
# routing again (merge.list[1]'s dout0[15] in the eleventh run, dout0[13] in the twelfth). Such a
# marker is filled with metal of the net. Every other marker is written to report_out for the
# stages that act on router violations.
proc pin_box {inst box} {
  set bbox [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  switch [$inst getOrient] {
    R0 {}
    MX {lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2}
    MY {lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2}
    R180 {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    default {error "[$inst getName]: orientation [$inst getOrient] not handled"}
  }
  return [list [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}] [expr {[$bbox xMin] + $x2}] [expr {[$bbox yMin] + $y2}]]
}

proc fill_pin_notches {report_in report_out} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]

  # Markers
  set markers {}
  set file [open $report_in]
  set text [read $file]
  close $file
  foreach {match type sources x1 y1 x2 y2 layer} [regexp -all -inline \
      {violation type: ([^\n]+)\n\s*srcs:([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $text] {
    lappend markers [list $match $type [regexp -all -inline {net:\S+} $sources] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] $layer]
  }
  if {[llength $markers] != [regexp -all {violation type:} $text]} {
    error "$report_in: [regexp -all {violation type:} $text] violations, [llength $markers] read"
  }

  # Notches against a macro pin of the same net
  set patches {}
  set others {}
  foreach marker $markers {
    lassign $marker match type sources x1 y1 x2 y2 layer
    set pin ""
    if {$type eq "Metal Spacing" && [llength $sources] == 1} {
      set net [$block findNet [string map {\\ ""} [string range [lindex $sources 0] 4 end]]]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {![[[$iterm getInst] getMaster] isBlock]} continue
          foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
              if {[[$box getTechLayer] getName] ne $layer} continue
              lassign [pin_box [$iterm getInst] $box] px1 py1 px2 py2
              if {$x1 >= $px1 && $x2 <= $px2 && ($y2 == $py1 || $y1 == $py2)} {
                set pin [list $net $iterm]
              }
            }
          }
        }
      }
    }
    if {$pin eq ""} {
      lappend others $match
      continue
    }
    set key [list [[lindex $pin 0] getName] $layer]
    if {[dict exists $patches $key]} {
      lassign [lindex [dict get $patches $key] 1] px1 py1 px2 py2
      set box [list [expr {min($x1, $px1)}] [expr {min($y1, $py1)}] [expr {max($x2, $px2)}] [expr {max($y2, $py2)}]]
    } else {
      set box [list $x1 $y1 $x2 $y2]
    }
    dict set patches $key [list [lindex $pin 0] $box [[[lindex $pin 1] getInst] getName]/[[[lindex $pin 1] getMTerm] getName]]
  }

  # Fill
  dict for {key patch} $patches {
    lassign $patch net box pin
    lassign $box x1 y1 x2 y2
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [$tech findLayer [lindex $key 1]] ROUTED
    $encoder addPoint $x1 $y1
    $encoder addRect 0 0 [expr {$x2 - $x1}] [expr {$y2 - $y1}]
    $encoder end
    puts [format "notch filled: %s at %s on %s, (%.3f, %.3f) - (%.3f, %.3f)" [$net getName] $pin [lindex $key 1] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
  }

  set file [open $report_out w]
  foreach match $others {
    puts $file $match
  }
  close $file
  puts "router markers: [llength $markers], filled as pin notches: [expr {[llength $markers] - [llength $others]}] on [dict size $patches] nets, left: [llength $others]"
  return [llength $others]
}
