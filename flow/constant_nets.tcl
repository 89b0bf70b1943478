# Drivers of constant nets
# Synthesis maps each unit apart, so a constant that one unit ties at its output reaches the next
# unit through that unit's buffers and inverters. Timing analysis propagates the tie cell's value
# and so gives those nets no slew, and repair_design passes over them; sign-off still measures
# their transition. In the ninth run axis_out's clkbuf_1 on merge's stixel_record[63] (ten gates,
# 233 um) read 1.29 ns at ss, over the production stepping's 1.0 ns, before and after its ECO.
# The drivers of such nets are sized here by rule: a buffer or inverter whose input traces back
# through buffers and inverters to a tie cell gets the size-4 cell of its family.

proc constant_net_source {net depth} {
  if {$depth > 8} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__conb_1 $master]} { return 1 }
    if {![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} $master]} { return 0 }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [constant_net_source [$input getNet] [expr {$depth + 1}]]
      }
    }
    return 0
  }
  return 0
}

# Returns the number of cells resized and writes one line for each to the log.
proc size_constant_drivers {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*__(?:buf|clkbuf|inv|clkinv))_(\d+)$} $master -> family size]} break
      if {$size >= 4 || ![constant_net_source $net 0]} break
      set bigger [$db findMaster ${family}_4]
      if {$bigger eq "NULL"} {
        error "constant net [$net getName]: no cell ${family}_4"
      }
      $inst swapMaster $bigger
      puts "constant net [$net getName]: [$inst getName] $master -> ${family}_4,\
        [expr {[llength [$net getITerms]] - 1}] loads"
      incr count
      break
    }
  }
  puts "constant nets: $count drivers resized"
  return $count
}
