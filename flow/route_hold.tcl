# Hold repair of stx on the routed wires
source [file join [file dirname [info script]] setup.tcl]

# The repair at global route is judged on estimates, and every later full route of the stage
# moves them again: in the sixteenth run it reached +0.100 ns at ff, and the full route after its
# legalization left -0.017 ns. The last hold violations are therefore repaired here on the
# extracted wires, as the production stepping's ECO does, in three sessions run by ROUTE_HOLD_PASS.
# extract writes the routed database's parasitics, because extraction drops the router's patches
# from a session that later writes the database. shift and func each repair one mode, because
# OpenSTA keeps one set of constraints a session, and func routes the result.
set pass $::env(ROUTE_HOLD_PASS)
set figures $reports/route_hold_figures.txt

proc append_line {path text} {
  set file [open $path a]
  puts $file $text
  close $file
}

proc timing_figures {title} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {side check} {max setup min hold} {
      append_line $::figures [format "%-16s %-4s %-5s worst %8.3f ns  tns %9.3f ns" $title $corner $check \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
}

# Names shared by a net and an instance
# The tree step names each leaf copy after the net that it drives. A SPEF with such names is read
# wrongly (STA-1652): on the fifteenth run's routed database the leaf net into
# dp_best.entry[2].value[22]_reg/CLK lost its wire load, and that register's hold slack at ss read
# -0.014 ns against -0.106 ns at finish. The nets get finish's suffix before anything is extracted.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set instance_names {}
  foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
  }
  set renamed 0
  foreach net [$block getNets] {
    if {[dict exists $instance_names [$net getName]]} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "nets renamed apart from instances: $renamed"
}

# Parasitics of the routed database
if {$pass eq "extract"} {
  file delete $figures
  read_db $build/5_route.odb
  rename_nets_apart
  set ::clock_tree_built 1
  read_constraints
  set tech $::env(PDK_ROOT)/sky130A/libs.tech
  define_process_corner -ext_model_index 0 X
  foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $build/5_route_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_route_$corner.spef
  }
  timing_figures "func routed"
  exit
}

proc terms {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {block} {
  set state {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set state [$net getName] [terms $net]
  }
  return $state
}

# Only new and resized cells move in legalization.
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

# Nets whose pins changed or moved lose their wires, so that the incremental global route and
# the detailed router lay them again.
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
  append_line $::figures "$::pass: wires removed from [dict size $changed] nets"
}

# Start database
if {$pass eq "shift"} {
  set sdc_file constraints/shift.sdc
  read_db $build/5_route.odb
  rename_nets_apart
} else {
  read_db $build/5_2_hold_shift.odb
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] constant_nets.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.10

# Clock nets and port nets
# The clock nets keep their wires. Their cells stay free, because a flag on a clock gate or a
# register also bars a buffer in front of its data pins (RSZ-3006).
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
set output_buffers [keep_pin_nets]

remove_fillers

# Parasitics
# The routed wires' extracted parasitics are read over placement estimates, so that a net that
# the repair adds gets an estimate (the resizer takes a net without one for bare pins, EST-0027).
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route_$corner.spef
}
timing_figures "$pass start"

set cells [cell_state $block]
set nets [net_state $block]
global_route -start_incremental

# Hold repair
# scan_en is freed, so that the shift paths from each Q to the next SCD are repaired in the
# functional session too, as at global route. The margin covers the reroute of the changed nets.
if {$pass eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
if {$pass eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
restore_output_buffers $output_buffers
if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
  repair_timing -setup -repair_tns 100 -skip_pin_swap -skip_buffer_removal
  restore_output_buffers $output_buffers
}
timing_figures "$pass repaired"

set locked [lock $cells]
detailed_placement
unlock $locked
destroy_changed_wires $cells $nets
global_route -end_incremental -congestion_report_file $reports/route_hold_${pass}_congestion.rpt
foreach net $clock_nets {
  $net setDoNotTouch 0
}

if {$pass eq "shift"} {
  write_db $build/5_2_hold_shift.odb
  exit
}

# Detailed route
detailed_route -output_drc $reports/route_hold_drc.rpt -verbose 1 -droute_end_iter 24

# Antennas
set antenna_rounds 0
while {[set violations [check_antennas -report_file $reports/route_hold_antenna_$antenna_rounds.txt]] > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  set locked [lock [cell_state $block]]
  # On routed wires the repair takes one iteration a round (GRT-0121).
  pin_nets_kept 0
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  pin_nets_kept 1
  detailed_placement
  unlock $locked
  detailed_route -output_drc $reports/route_hold_drc.rpt -verbose 1 -droute_end_iter 24
}
append_line $figures "antenna violations after $antenna_rounds rounds of diodes: $violations"

# Fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
set placement_violations [check_placement -verbose]
if {$placement_violations > 0} {
  error "$placement_violations placement violations"
}

write_db $build/5_2_hold.odb
puts [exec cat $figures]
