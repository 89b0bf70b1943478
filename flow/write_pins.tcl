# Pin positions of a placed stx database, written to flow/pins.csv

set database $::env(PINS_DB)
# PINS_SOURCE names the database in the file's header, for example by its release.
set source [expr {[info exists ::env(PINS_SOURCE)] ? $::env(PINS_SOURCE) : $database}]
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]

# Coordinates are written in micrometres with every digit of the database units, so the
# floorplan reads back exactly the same boxes.
set dbu [$block getDbUnitsPerMicron]
set digits [expr {round(log10($dbu))}]
if {$dbu != 10 ** $digits} {
  error "database units of $dbu per micrometre are not a power of ten"
}
proc microns {value} {
  global dbu digits
  if {$digits == 0} {
    return $value
  }
  return [format "%d.%0*d" [expr {$value / $dbu}] $digits [expr {$value % $dbu}]]
}

# Rows
# Supply ports are left out, because pdngen makes their pins from the met5 straps.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "port $name has [llength $boxes] pin boxes, one expected"
  }
  set box [lindex $boxes 0]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    error "port $name at $corners does not touch the die edge"
  }
  lappend rows [list $name [[$box getTechLayer] getName] {*}[lmap value $corners {microns $value}] $edge]
}
if {[llength $rows] == 0} {
  error "$database has no signal ports"
}

set file [open [file join [file dirname [info script]] pins.csv] w]
puts $file "# Written by flow/write_pins.tcl from $source"
puts $file "name,layer,x_min,y_min,x_max,y_max,edge"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $file [join $row ,]
}
close $file
puts "pins: [llength $rows] written from $database"
