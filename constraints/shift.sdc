# Scan shift mode of stx

# Clocks
# The tester drives both clock pins at 25 MHz from one zero edge.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ctrl -period 40.0 [get_ports clk_ctrl]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# Test controls
# Shift mode holds both test pins high: chains shift, clock gates are open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

# Port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ctrl_clock [at_mean_arrival clk_ctrl]
set tester_ns 16.0

# Scan chains
# Chains 0 to 6 hold clk_core registers and chain 7 the clk_ctrl registers.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $tester_ns $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max $tester_ns $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$ctrl_clock -max $tester_ns [get_ports {scan_in[7]}]
set_input_delay {*}$ctrl_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ctrl_clock -max $tester_ns [get_ports {scan_out[7]}]
set_output_delay {*}$ctrl_clock -min 0.0 [get_ports {scan_out[7]}]

# Functional ports and resets
# The tester drives and strobes them on the same edges as the chains, and holds both resets inactive.
set core_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*] m_axis_tready rst_core_n}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast irq}]
set ctrl_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready rst_ctrl_n}]
set ctrl_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$core_clock -max $tester_ns $core_in
set_input_delay {*}$core_clock -min 0.0 $core_in
set_output_delay {*}$core_clock -max $tester_ns $core_out
set_output_delay {*}$core_clock -min 0.0 $core_out
set_input_delay {*}$ctrl_clock -max $tester_ns $ctrl_in
set_input_delay {*}$ctrl_clock -min 0.0 $ctrl_in
set_output_delay {*}$ctrl_clock -max $tester_ns $ctrl_out
set_output_delay {*}$ctrl_clock -min 0.0 $ctrl_out
