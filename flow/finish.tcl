# Final database, netlist, DEF, GDS and extracted timing of stx
source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_2_hold.odb
set ::clock_tree_built 1
read_constraints

# Router markers
source [file join [file dirname [info script]] pin_notches.tcl]
fill_pin_notches $reports/route_hold_drc.rpt $reports/route_drc_left.rpt

# Names shared by a net and an instance
# The tree step names each leaf copy and SRAM clock buffer after the net that it drives, and a
# Verilog netlist cannot hold a cell and a wire of one name (sign-off's netlist read stopped on
# it), so such nets get a suffix before anything is written.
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

# Final views
# They are written before extraction, which drops the router's patches from the session.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# GDS
set tech $::env(PDK_ROOT)/sky130A/libs.tech
set lefs [lmap lef [concat [list $tech_lef $cell_lef] $macro_lefs] {file normalize $lef}]
set cell_gds [concat [list $kit/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds] \
  [lsort [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_*.gds]]]
exec klayout -b -r [file join [file dirname [info script]] def2gds.py] \
  -rd def_path=[file normalize $build/final.def] -rd gds_path=[file normalize $build/final.gds] -rd top=stx \
  -rd layer_map=$tech/klayout/tech/sky130A.map -rd lefs=[join $lefs] -rd cell_gds=[join $cell_gds] >@ stdout 2>@ stderr

# Extraction
# Slow takes the maximum and fast the minimum RC rules.
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $build/final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}

proc append_line {path text} {
  set file [open $path a]
  puts $file $text
  close $file
}

# Timing
set timing $reports/final_timing.txt
report_checks -corner slow -path_delay max -group_path_count 5 -digits 3 > $timing
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $timing
set summary $reports/final_summary.txt
set file [open $summary w]
foreach corner {slow fast} {
  foreach clock {clk_core clk_ctrl} {
    puts $file [format "mean latency %-8s %-4s %.3f ns" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
close $file
foreach corner {slow fast} {
  foreach delay {max min} {
    append_line $summary "$corner $delay"
    report_checks -corner $corner -path_delay $delay -format slack_only -digits 3 >> $summary
  }
}
report_tns -max -digits 3 >> $summary
report_clock_skew -setup -digits 3 >> $summary
report_clock_skew -hold -digits 3 >> $summary
# Insertion delay over every register and macro clock pin
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 3 >> $summary
}
report_check_types -max_slew -max_capacitance -violators >> $summary
report_design_area >> $summary
puts [exec cat $summary]
clock_pin_slews $reports/final_clock_slew.txt

# Production stepping
# Its change raises the hold uncertainty by 20 ps and lowers the slew limit to 1.0 ns. We count
# the instances that an ECO would change: one buffer for each endpoint with less than 20 ps of
# hold slack, and the driver of each net that has a pin over 1.0 ns, which is resized or buffered.
set block [ord::get_db_block]
proc endpoints_below {corner limit} {
  set found {}
  utl::redirectStringBegin
  report_checks -corner $corner -path_delay min -slack_max $limit -group_path_count 1000000 \
    -endpoint_path_count 1 -format end -digits 3
  foreach line [split [utl::redirectStringEnd] \n] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+)} $line -> pin slack]} {
      dict set found $pin $slack
    }
  }
  return $found
}
set hold_pins [dict merge [endpoints_below slow 0.020] [endpoints_below fast 0.020]]

set_clock_uncertainty -hold 0.06 [all_clocks]
set_clock_uncertainty -hold 0.21 -from clk_core -to clk_ctrl
set_clock_uncertainty -hold 0.21 -from clk_ctrl -to clk_core
set_max_transition 1.0 [current_design]
set slew_pins 0
set slew_drivers {}
utl::redirectStringBegin
report_check_types -max_slew -violators -digits 3
foreach line [split [utl::redirectStringEnd] \n] {
  if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
    incr slew_pins
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      dict set slew_drivers "port $name" 1
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      dict set slew_drivers "port net [get_full_name [get_nets -of_objects $pin]]" 1
    } else {
      dict set slew_drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
}

set instances 0
set cell_area 0.0
set hold_area 0.0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *tapvpwrvgnd* [$master getName]] || [string match sky130_fd_sc_hd__fill_* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  incr instances
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}
set file [open $reports/eco_estimate.txt w]
puts $file [format "standard cells (no taps or fill)          %d" $instances]
puts $file [format "endpoints with hold slack below 20 ps     %d" [dict size $hold_pins]]
puts $file [format "pins over 1.0 ns slew                     %d" $slew_pins]
puts $file [format "their drivers                             %d" [dict size $slew_drivers]]
set touched [expr {[dict size $hold_pins] + [dict size $slew_drivers]}]
puts $file [format "instances an ECO would change             %d (%.2f %% of cells, limit 3 %%)" \
  $touched [expr {100.0 * $touched / $instances}]]
puts $file [format "hold buffers                              %d, %.0f um2, %.2f %% of cell area (limit 8 %%)" \
  $hold_buffers $hold_area [expr {100.0 * $hold_area / $cell_area}]]
close $file
foreach corner {slow fast} {
  append_line $reports/eco_estimate.txt "production stepping, $corner hold"
  report_checks -corner $corner -path_delay min -format slack_only -digits 3 >> $reports/eco_estimate.txt
}
puts [exec cat $reports/eco_estimate.txt]
