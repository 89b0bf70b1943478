# Kit views and settings shared by the OpenROAD stages of stx

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set_thread_count 8

# Kit views
set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set macro_lefs [lsort [glob $::env(KIT)/sky130_sram_*.lef]]
set macro_libs [lsort [glob $::env(KIT)/sky130_sram_*.lib]]

# A hand-off timing view is written with its corner alone, because with both corners loaded the
# fast model takes the slow corner's clock-to-output.
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {slow fast}}]
set corner_libs [dict create slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/sky130_fd_sc_hd/lib/[dict get $corner_libs $corner]
  # The SRAMs have only a typical view, so it stands in at both corners.
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

set sdc_file constraints/func.sdc

# Floorplan
set utilization 0.45
set utilization_tolerance 0.005
set aspect_ratio 2.0
set core_inset 20.0
set keepout_fraction 0.04
set tap_distance 14.0
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set site unithd
set row_height 2.72
set site_width 0.46
# Placement growth through repair, measured at the first placement of the real netlist.
set place_growth 1.00
# The clock trees, hold buffers and antenna diodes add cells after placement: the routed layout
# came out 1.41 and 1.44 points of utilization above the planned placement figure in the ninth
# and tenth runs (45.53 % routed against 44.09 % planned in the tenth, where 0.9 points had been
# allowed). The outline leaves room for them, so that the routed layout comes out at the target.
set late_growth 0.0145

# Macros
# Global routing cells are 6.9 um square from the die origin. A macro top edge 0.8 um above a
# cell boundary routed cleanly, while 2.5 and 3.6 um left the cells at its pin edge overflowing.
set macro_gap 60.0
set gcell 6.9
set macro_top_offset 0.8
# Each row runs west to east. Entries: name, master, instance pattern.
set south_row {
  profile      sky130_sram_1kbyte_1rw1r_32x256_8 *profile*
  column_bank0 sky130_sram_2kbyte_1rw1r_32x512_8 *bank?0?.*
  column_bank1 sky130_sram_2kbyte_1rw1r_32x512_8 *bank?1?.*
  parent_low   sky130_sram_1kbyte_1rw1r_8x1024_8 *parent_low*
  parent_high  sky130_sram_1kbyte_1rw1r_8x1024_8 *parent_high*
}
set north_row {
  stixel_list0 sky130_sram_2kbyte_1rw1r_32x512_8 *list?0?.*
  stixel_list1 sky130_sram_2kbyte_1rw1r_32x512_8 *list?1?.*
  object_low   sky130_sram_1kbyte_1rw1r_32x256_8 *table_low*
  object_high  sky130_sram_1kbyte_1rw1r_32x256_8 *table_high*
}

# Pins
set west_pins {s_axis_* clk_core rst_core_n test_mode scan_en scan_in*}
set east_pins {m_axis_* irq scan_out*}
set north_pins {s_axil_* clk_ctrl rst_ctrl_n}
# AXI4-Lite pins stay in the west part of the north edge, above the register block.
set north_pin_span 0.30
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Scan
set scan_chains 8
set scan_chains_stitched 0

# Placement
# The first placement at 0.60 packed the DP west of the keep-out at that density and left the
# south-west empty. Global routing then overflowed next to the north row unless met3 and met4
# kept 90% of their tracks, and detailed routing was slow to converge there.
set place_density 0.50
# Units that belong west of the keep-out, each as an instance prefix.
set west_units {prefix window dp_best}

# Routing
set signal_layers met1-met4
set clock_layers met3-met4
set pdn_layers {met1 met4 met5}

# Port nets
# From the scan stage on, the net between each fixed port buffer and its pin is kept out of
# repair, so that no cell ever goes in between and no repair removes the buffer: in release 1.0
# hold buffers were the first cells of 81 pins, hold11560 on s_axil_awaddr[3] 56 um from its pin.
# A kept buffer cannot stand in their place, because repair stops on a kept load in a net that it
# buffers (RSZ-3006): stitching hangs the next flop's SCD pin on each register in front of an
# output buffer, and net129 into output129 stopped the scan stage of the first whole run with kept
# buffers. Hold repair stops likewise where a pin net's only load is kept (RSZ-3009). The output
# buffers are therefore free, and one that repair resizes gets its own cell back, because it is
# fixed among fixed neighbours that a larger cell could overlap.
proc keep_pin_nets {} {
  set outputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] ne "FIRM" || ![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} continue
      $net setDoNotTouch 1
      if {[$bterm getIoType] eq "OUTPUT"} {
        $inst setDoNotTouch 0
        lappend outputs [list $inst [$inst getMaster]]
      }
    }
  }
  return $outputs
}

proc restore_output_buffers {outputs} {
  set resized 0
  foreach entry $outputs {
    lassign $entry inst master
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr resized
    }
  }
  puts "output buffers: [llength $outputs], $resized given their own cell back"
}

# The kept port nets are freed for the antenna repair, which stops on a kept net (ODB-0373).
proc pin_nets_kept {flag} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "FIRM" && [string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
        $net setDoNotTouch $flag
      }
    }
  }
}

# The one instance of a master whose name, without escapes, matches the pattern.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $master $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Reads the SDC and stops on any warning, such as a name that matches nothing, and on
# anything that check_setup reports, such as an unconstrained endpoint.
proc read_constraints {} {
  global sdc_file
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc_file} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "reading $sdc_file: $message"
  }
  if {[regexp -line {^\[WARNING STA-\d+\].*$} $log line]} {
    error "reading $sdc_file: $line"
  }
  utl::redirectStringBegin
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints \
    -loops -generated_clocks
  set log [utl::redirectStringEnd]
  # The SRAMs' port 1 is tied off, so clk1 is the one clock pin allowed to stay unclocked.
  utl::redirectStringBegin
  check_setup -verbose -no_clock
  foreach line [split [utl::redirectStringEnd] \n] {
    if {[regexp {^\s+(\S+)/clk1$} $line -> inst] && [string match sky130_sram_* [get_property [get_cells $inst] ref_name]]} continue
    append log $line\n
  }
  if {[regexp {\S} [regsub -all -line {^Warning: There are \d+ unclocked register/latch pins\.$} $log ""]]} {
    puts $log
    error "check_setup found problems with $sdc_file"
  }
}

# Clock pin slew
# The specification's clock pin limit of 150 ps is judged at the typical corner. The flow holds
# every register and macro clock pin to it at the slow corner, whose edges are slower.
set clock_pin_slew_limit 0.150
proc clock_pin_slews {file} {
  global clock_pin_slew_limit
  set slews {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over 0
  foreach entry $slews {
    if {[lindex $entry 0] > $clock_pin_slew_limit} {
      incr over
    }
  }
  set report [open $file w]
  puts $report [format "clock pins %d, over %.3f ns: %d" [llength $slews] $clock_pin_slew_limit $over]
  foreach entry [lrange $slews 0 19] {
    puts $report [format "%.3f %s" {*}$entry]
  }
  close $report
  puts [exec head -6 $file]
  return $over
}
