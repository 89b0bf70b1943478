# Reads one delivered SDC against the hand-off views alone, as the chip top will
# CHECK_SDC names the SDC, CHECK_VIEWS the views folder that holds stx.v. The kit's cell views
# come from PDK_ROOT and the SRAM views from KIT.
set sdc $::env(CHECK_SDC)
set views $::env(CHECK_VIEWS)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set faults {}

# Text
# The file must stand alone: no sourced script, no path into the project or the machine.
set file [open $sdc]
set text [read $file]
close $file
set number 0
foreach line [split $text \n] {
  incr number
  set code [string trim [regsub {#.*$} $line ""]]
  if {[regexp {(^|[\[;\{])\s*source\M} $code]} {
    lappend faults "$sdc:$number sources a file: $code"
  }
  if {[regexp {(^|[\s\{\["'])(/|~/)[A-Za-z0-9_.]} $code] || [regexp {\$::?env|\[file |info script} $code]} {
    lappend faults "$sdc:$number names a path: $code"
  }
}

# Views
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
foreach lef [lsort [glob $::env(KIT)/sky130_sram_*.lef]] {
  read_lef $lef
}
define_corners slow fast
foreach {corner lib} {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib} {
  read_liberty -corner $corner $kit/lib/$lib
  foreach lib [lsort [glob $::env(KIT)/sky130_sram_*.lib]] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $views/stx.v
link_design stx

# Constraints
# Every message while the SDC is read and timed counts, and so does any problem that
# check_setup finds. The SRAMs' port 1 is tied off, so clk1 is the one clock pin allowed to
# stay unclocked.
utl::redirectStringBegin
set failed [catch {
  read_sdc $sdc
  report_worst_slack -max
  report_worst_slack -min
} message]
set log [utl::redirectStringEnd]
if {$failed} {
  lappend faults "reading $sdc: $message"
}
foreach line [split $log \n] {
  if {[regexp {^\[(WARNING|ERROR)|^(Warning|Error):} $line]} {
    lappend faults "reading $sdc: $line"
  }
}
utl::redirectStringBegin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops \
  -generated_clocks -no_clock
set log [utl::redirectStringEnd]
set log [regsub -all -line {^Warning: There are \d+ unclocked register/latch pins\.$} $log ""]
foreach line [split $log \n] {
  if {[regexp {^\s+(\S+)/clk1$} $line -> inst] && [string match sky130_sram_* [get_property [get_cells $inst] ref_name]]} continue
  if {[regexp {\S} $line]} {
    lappend faults "check_setup: [string trim $line]"
  }
}

foreach fault [lrange $faults 0 19] {
  puts "check_views_sdc: $fault"
}
if {[llength $faults] > 0} {
  puts "check_views_sdc: $sdc fails with [llength $faults] faults"
  exit 1
}
puts "check_views_sdc: $sdc reads cleanly against $views"
