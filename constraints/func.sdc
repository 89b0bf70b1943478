# Functional mode of stx

# Clocks
# clk_ctrl is clk_core divided by two outside the block, with rising edges aligned at the pins,
# so both start at zero and paths between them are timed as synchronous paths.
create_clock -name clk_core -period 12.66 [get_ports clk_core]
create_clock -name clk_ctrl -period 25.32 [get_ports clk_ctrl]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# Paths between the clocks
# The chip may deliver the two clock pins up to 150 ps apart in either direction,
# so every path between them carries that skew on top of the specification's uncertainty.
set_clock_uncertainty -setup 0.53 -from clk_core -to clk_ctrl
set_clock_uncertainty -setup 0.53 -from clk_ctrl -to clk_core
set_clock_uncertainty -hold 0.19 -from clk_core -to clk_ctrl
set_clock_uncertainty -hold 0.19 -from clk_ctrl -to clk_core

# Test controls
# Functional mode holds both test pins low, which selects the reset synchronizers and the functional flop inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

# Port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ctrl_clock [at_mean_arrival clk_ctrl]

# Input stream
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$core_clock -max 5.1 $stream_in
set_input_delay {*}$core_clock -min 0.0 $stream_in
set_output_delay {*}$core_clock -max 6.3 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# Output stream and interrupt
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast irq}]
set_output_delay {*}$core_clock -max 6.3 $stream_out
set_output_delay {*}$core_clock -min 0.0 $stream_out
set_input_delay {*}$core_clock -max 5.1 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]

# AXI4-Lite
set control_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set control_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$ctrl_clock -max 11.4 $control_in
set_input_delay {*}$ctrl_clock -min 0.0 $control_in
set_output_delay {*}$ctrl_clock -max 11.4 $control_out
set_output_delay {*}$ctrl_clock -min 0.0 $control_out

# Scan ports
# The chains are stitched after placement. Their ends are timed against the stream budgets until then.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 5.1 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 6.3 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$ctrl_clock -max 11.4 [get_ports {scan_in[7]}]
set_input_delay {*}$ctrl_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ctrl_clock -max 11.4 [get_ports {scan_out[7]}]
set_output_delay {*}$ctrl_clock -min 0.0 [get_ports {scan_out[7]}]

# Resets
set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
set_input_delay {*}$ctrl_clock 0.0 [get_ports rst_ctrl_n]
set reset_pins [get_ports {rst_core_n rst_ctrl_n}]
# Both reset pins are asynchronous and enter only a two-flop synchronizer in their own domain.
# The hold check is dropped and the pin-to-first-stage delay is bounded to one core cycle instead.
# Both exceptions end at the first stages: from the pins alone they also took in the test bypass
# and every antenna diode on the reset nets.
set reset_first_stages [get_pins {core_reset_sync.first_stage_reg/D ctrl_reset_sync.first_stage_reg/D}]
set_max_delay -ignore_clock_latency 12.66 -from $reset_pins -to $reset_first_stages
set_false_path -hold -from $reset_pins -to $reset_first_stages
