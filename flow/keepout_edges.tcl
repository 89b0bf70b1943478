# Keep-out edges
# The keep-out has no met1 to met3, but signal nets may cross it on met4. Global routing charges
# nothing for a change of layer, so a net can run on met4 over the keep-out and step down to met3
# in a routing cell that the keep-out covers, wherever the met3 edge from that cell to the one
# outside has capacity, as it has where the keep-out covers that edge only in part. In the whole
# run of 023cebc the guide of regs' prof_write_data[2] did this at the west edge, and the detailed
# router, which has no met3 inside the keep-out, left a met4 jog across the vssd1 strap 2.65 um
# inside it, a short that five rounds of routing kept. A global route of that run's tree database
# had 20 such steps, in the columns at both edges. A region adjustment of met4 there changed none of
# them; a met4 obstruction over the first routing cell column whose centre lies inside the
# keep-out, at each edge and over the keep-out's height, left none and no overflow. A net on met4
# over the keep-out then lies in columns from which every met1 and met3 edge sideways is fully
# covered. The obstructions are made before the first global route and stay in the database.
proc keepout_box {} {
  set found {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box getDX] > 100 * $dbu && [$box getDY] > 100 * $dbu} {
      lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $found] != 1} {
    error "keep-out edges: [llength $found] keep-out blockages found"
  }
  return [lindex $found 0]
}

# Returns the two obstructed columns, each as {left right} in um.
proc keepout_edge_obstructions {} {
  global gcell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set met4 [[[ord::get_db] getTech] findLayer met4]
  set step [expr {int(round($gcell * $dbu))}]
  set half [expr {$step / 2}]
  lassign [keepout_box] x0 y0 x1 y1
  # Routing cells are counted from the die origin.
  set west [expr {int(ceil(($x0 - $half) / double($step)))}]
  set east [expr {int(floor(($x1 - $half - 1) / double($step)))}]
  set columns {}
  foreach column [list $west $east] {
    set left [expr {$column * $step}]
    set right [expr {($column + 1) * $step}]
    odb::dbObstruction_create $block $met4 $left $y0 $right $y1
    puts [format "keep-out edge: met4 obstruction %.2f-%.2f um over %.2f-%.2f um" \
      [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    lappend columns [list [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
  }
  return $columns
}
