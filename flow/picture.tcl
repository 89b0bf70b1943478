# Layout picture of one database, without the supply nets, with the spare clusters ringed
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width $::env(PICTURE_WIDTH)
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)

# Spare clusters
# The GUI's highlight commands don't work offscreen, so each cluster's tie cell gets a cyan ring
# drawn on the image. The die's origin is at 0, 0.
set scale [expr {double($width) / [$die xMax]}]
set rings {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_.+_\d+_tie$} [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 * $scale)}]
  set y [expr {round(([$die yMax] - ([$box yMin] + [$box yMax]) / 2.0) * $scale)}]
  lappend rings -draw "circle $x,$y [expr {$x + 14}],$y"
}
if {[llength $rings] > 0} {
  exec convert $::env(PICTURE) -fill none -stroke cyan -strokewidth 4 {*}$rings $::env(PICTURE)
}
