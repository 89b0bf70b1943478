# Production stepping ECO of stx on the routed database
source [file join [file dirname [info script]] setup.tcl]

# OpenSTA here can't drop one mode's constraints for another in a session (deleting the clocks
# crashes on the port delays' reference pins), and two modes in one session read the port budgets
# wrongly. Each mode therefore gets a session of its own, run in this order by ECO_PASS:
# shift repairs the base, func repairs that and routes, report times the routed result in shift mode.
set pass $::env(ECO_PASS)
set eco [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "$build/eco"}]
set reports $eco/reports
file mkdir $reports
set figures $reports/eco_figures.txt
if {$pass eq "shift"} {
  file delete $figures
}

proc append_line {path text} {
  set file [open $path a]
  puts $file $text
  close $file
}

# Worst slack and total negative slack at each corner, and pins over the slew limit
proc timing_figures {title} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {side check} {max setup min hold} {
      append_line $::figures [format "%-22s %-4s %-5s worst %8.3f ns  tns %9.3f ns" $title $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  set pins 0
  utl::redirectStringBegin
  report_check_types -max_slew -violators -digits 3
  foreach line [split [utl::redirectStringEnd] \n] {
    if {[regexp {^\S+\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line]} {
      incr pins
    }
  }
  append_line $::figures [format "%-22s pins over 1.0 ns %d" $title $pins]
}

# Standard cells as the change count sees them, taps and fill left out
proc counted {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
    && ![string match *tapvpwrvgnd* [$master getName]] && ![string match sky130_fd_sc_hd__fill_* [$master getName]]}]
}

proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc terms {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

proc net_state {block} {
  set state {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set state [$net getName] [terms $net]
  }
  return $state
}

# Only new and resized cells move in legalization, so unchanged cells are locked around it.
proc lock {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed or moved since the snapshots lose their wires, so that incremental
# global routing and the detailed router route them again.
proc destroy_changed_wires {cells nets} {
  set block [ord::get_db_block]
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [terms $net]} {
      dict set changed $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "wires removed from [dict size $changed] nets"
  return [dict size $changed]
}

# Start database
if {$pass eq "shift"} {
  read_db $build/final.odb
} elseif {$pass eq "func"} {
  read_db $eco/eco_shift.odb
} else {
  read_db $eco/eco.odb
}
set block [ord::get_db_block]
set ::clock_tree_built 1
set sdc_file constraints/[expr {$pass eq "func" ? "func" : "shift"}]_stepping.sdc
read_constraints

# Shift mode after the ECO
if {$pass eq "report"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $eco/eco_$corner.spef
  }
  timing_figures "shift after"

  # Change count
  # A cell counts once when it is added, removed, resized or moved, over the base's standard
  # cells without taps and fill.
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $build/final.odb
  set base_cells {}
  foreach inst [[[$base_db getChip] getBlock] getInsts] {
    if {[counted $inst]} {
      dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  set added 0
  set resized 0
  set moved 0
  set kept 0
  set cell_area 0.0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    if {![counted $inst]} continue
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
      incr added
      continue
    }
    incr kept
    lassign [dict get $base_cells $name] base_master x y orient
    if {$base_master ne [$master getName]} {
      incr resized
    } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  set removed [expr {[dict size $base_cells] - $kept}]
  set changes [expr {$added + $removed + $resized + $moved}]
  append_line $figures "A cell counts once when it is added, removed, resized (master changed) or moved."
  append_line $figures [format "base standard cells (no taps or fill)   %d" [dict size $base_cells]]
  append_line $figures [format "added %d, removed %d, resized %d, moved %d" $added $removed $resized $moved]
  append_line $figures [format "instances changed                      %d (%.2f %% of base cells, limit 3 %%)" \
    $changes [expr {100.0 * $changes / [dict size $base_cells]}]]
  append_line $figures [format "hold buffers                           %.0f um2 (%.2f %% of cell area, limit 8 %%)" \
    $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  puts [exec cat $figures]
  exit
}

# Repair settings
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] constant_nets.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.10

# Frozen clock tree
# The clock nets stay as they are. Their cells are left free, because a flag on a clock gate or a
# register also bars a buffer in front of its data pins, which stopped repair_design (RSZ-3006)
# on the scan enable tree. The flags come off before the database is written.
set untouchable {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend untouchable $net
  }
}
foreach net $untouchable {
  $net setDoNotTouch 1
}

remove_fillers

# Parasitics
# The base's extracted parasitics are read over placement estimates, so that a net that the
# repairs add or change gets an estimate. Without one the resizer took such a net for bare pins
# (EST-0027), and on the 4-lane database it drove long SRAM input nets with clkbuf_1 repeaters,
# which came out at 3.7 ns after extraction. The estimate follows the removal of the fill,
# because the resizer stops (EST-0104) on any database change left over from before it.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}
timing_figures "$pass start"

set cells [cell_state $block]
set nets [net_state $block]
global_route -start_incremental

# Slew repair
# It runs in the routed pass alone, so that few nets reach that pass with the base's parasitics
# out of date. The test pins are freed for it, because repair_design passes over constant nets,
# and the scan enable tree, constant in either mode, switches between shift and capture.
# A margin of 10% left 32 pins at 1.000 to 1.005 ns after extraction on the 4-lane database,
# 25 of them on that tree, because the routes came out longer than the placement estimates.
#
# Output ports come first. repair_design does not buffer a wire whose load is an output port: in
# the eleventh run's ECO the irq port kept 1.027 ns at ss (limit 1.0), driven by a buf_12 beside
# axis_out.irq_reg 2.36 mm away, because the port buffer of global placement had been removed by
# the timing repair there. Every output port whose rising or falling slew at the start of this pass
# is over the repair target (the limit less the 20 % margin, 0.8 ns) therefore gets a buf_8 at its
# pin, inside the core; the wire to that buffer is then an ordinary net, which repair_design
# repeats. On the eleventh run's base this gave one port buffer and one repeater, and irq came
# to 0.066 ns on placement estimates.
proc buffer_far_ports {target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set inset [expr {10.0 * $dbu}]
  set count 0
  foreach port [get_ports -filter "direction == output" *] {
    set slew 0.0
    foreach prop {slew_max_rise slew_max_fall} {
      set value [get_property $port $prop]
      if {$value ne "" && $value > $slew} {
        set slew $value
      }
    }
    if {$slew <= $target} continue
    set name [get_full_name $port]
    set box [[$block findBTerm $name] getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin] + $inset), [$core xMax] - $inset) / double($dbu)}]
    set y [expr {min(max([$box yCenter], [$core yMin] + $inset), [$core yMax] - $inset) / double($dbu)}]
    puts [format "output port %s at %.3f ns: buffer at (%.1f, %.1f)" $name $slew $x $y]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $port -location [list $x $y] \
      -buffer_name eco_port_[regsub -all {\W} $name _]
    incr count
  }
  append_line $::figures "output ports buffered at their pins: $count"
}

if {$pass eq "func"} {
  set test_pins [get_ports {scan_en test_mode}]
  unset_case_analysis $test_pins
  buffer_far_ports 0.8
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 $test_pins
  size_constant_drivers
}

# Hold repair
# A margin of 10 ps left one endpoint short in each mode after the reroute on the 4-lane
# database (1 and 7 ps at the fast corner in sign-off), so the margin is that of the base's
# repair at global route.
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 20
if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
  repair_timing -setup -repair_tns 100 -skip_pin_swap -skip_buffer_removal
}
timing_figures "$pass repaired"

set locked [lock $cells]
detailed_placement
unlock $locked
destroy_changed_wires $cells $nets

# Base router violations
# The nets of any violation that the base's detailed route left, and that finish did not fill as
# a pin notch, lose their wires too, so that the ECO's route lays them again.
if {$pass eq "func"} {
  set report [open $build/reports/route_drc_left.rpt]
  set drc_nets {}
  foreach line [split [read $report] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        puts "warning: route_drc_left.rpt names net $name, which the database does not hold"
        continue
      }
      dict set drc_nets $name $net
    }
  }
  close $report
  dict for {name net} $drc_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "wires removed from [dict size $drc_nets] nets of the base's router violations"
}
global_route -end_incremental -congestion_report_file $reports/eco_${pass}_congestion.rpt
foreach net $untouchable {
  $net setDoNotTouch 0
}

if {$pass eq "shift"} {
  write_db $eco/eco_shift.odb
  exit
}

# Detailed route
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 -droute_end_iter 24

# Antennas
# Each round of diodes costs another detailed route, so the rounds are bounded. What is left is
# reported and judged by the sign-off antenna check.
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 3}]
set round 0
while {[set violations [check_antennas -report_file $reports/eco_antenna_$round.txt]] > 0 && $round < $antenna_rounds} {
  incr round
  set locked [lock [cell_state $block]]
  # On routed wires the repair takes one iteration a round (GRT-0121).
  pin_nets_kept 0
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  pin_nets_kept 1
  detailed_placement
  unlock $locked
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 -droute_end_iter 24
}
append_line $figures "antenna violations after $round rounds of diodes: $violations"
source [file join [file dirname [info script]] pin_notches.tcl]
append_line $figures "router markers left after pin notches: [fill_pin_notches $reports/eco_route_drc.rpt $reports/eco_route_drc_left.rpt]"

# Keep-out edge strips
# The strips that placement puts on the keep-out's west and east edges also keep the filler out,
# and the gap of two sites that they leave beside the taps at the rows' ends broke the nwell
# spacing rule (nwell.2a, 386 markers in the sign-off of the whole run of 5cbf830). They are
# removed before the fill, which then closes the gap.
set strip_width [expr {round(4 * $site_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box getDX] < $strip_width && [$box getDY] > 100 * [[ord::get_db_block] getDbUnitsPerMicron]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
set placement_violations [check_placement -verbose]
if {$placement_violations > 0} {
  error "$placement_violations placement violations"
}

# ECO views
# They are written before extraction, which drops the router's patches from the session.
write_db $eco/eco.odb
write_def $eco/eco.def
write_verilog $eco/eco.v

# GDS
set tech $::env(PDK_ROOT)/sky130A/libs.tech
set lefs [lmap lef [concat [list $tech_lef $cell_lef] $macro_lefs] {file normalize $lef}]
set cell_gds [concat [list $kit/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds] \
  [lsort [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_*.gds]]]
exec klayout -b -r [file join [file dirname [info script]] def2gds.py] \
  -rd def_path=[file normalize $eco/eco.def] -rd gds_path=[file normalize $eco/eco.gds] -rd top=stx \
  -rd layer_map=$tech/klayout/tech/sky130A.map -rd lefs=[join $lefs] -rd cell_gds=[join $cell_gds] >@ stdout 2>@ stderr

# Extraction
# Slow takes the maximum and fast the minimum RC rules.
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $eco/eco_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $eco/eco_$corner.spef
}
timing_figures "func after"
report_checks -corner slow -path_delay max -group_path_count 5 -digits 3 > $reports/eco_timing.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $reports/eco_timing.txt
puts [exec cat $figures]
