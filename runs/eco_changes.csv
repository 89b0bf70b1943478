# Written by flow/eco_changes.py from build/stx/final.odb and build/stx/eco/eco.odb.
instance,action,cell_before,cell_after,moved_um,net,endpoints
ANTENNA_3515,added,,sky130_fd_sc_hd__diode_2,,net8830,
ANTENNA_3516,added,,sky130_fd_sc_hd__diode_2,,net8830,
ANTENNA_3517,added,,sky130_fd_sc_hd__diode_2,,net8830,
ANTENNA_3518,added,,sky130_fd_sc_hd__diode_2,,net8830,
ANTENNA_3519,added,,sky130_fd_sc_hd__diode_2,,row_sf\[13\],
ANTENNA_3520,added,,sky130_fd_sc_hd__diode_2,,s_axil_wdata[17],s_axil_wdata[17]
ANTENNA_3521,added,,sky130_fd_sc_hd__diode_2,,s_axil_wdata[31],s_axil_wdata[31]
ANTENNA_3522,added,,sky130_fd_sc_hd__diode_2,,net11723,axis_in.abort_pending_reg/SCE axis_in.bank_reg/SCE axis_in.cell_bank_reg/SCE ...
ANTENNA_3523,added,,sky130_fd_sc_hd__diode_2,,net11710,merge.command_item\[12\]_reg/SCE merge.command_item\[13\]_reg/SCE merge.command_item\[14\]_reg/SCE ...
ANTENNA_3524,added,,sky130_fd_sc_hd__diode_2,,frame_confidence_min\[0\],axis_out.irq_reg/SCD
ANTENNA_3525,added,,sky130_fd_sc_hd__diode_2,,net11710,merge.command_item\[12\]_reg/SCE merge.command_item\[13\]_reg/SCE merge.command_item\[14\]_reg/SCE ...
hold11591,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11590,dp_best.entry\[4\].value\[23\]_reg/SCD
hold11592,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11591,dp_best.entry\[1\].value\[12\]_reg/SCD
hold11594,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11593,
hold11596,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11595,dp_best.entry\[13\].value\[6\]_reg/SCD
hold11597,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11596,dp_best.entry\[4\].value\[24\]_reg/SCD
hold11599,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11598,
hold11600,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11599,
hold11602,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11601,dp_best.entry\[0\].value\[3\]_reg/SCD
hold11603,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11602,
hold11604,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11603,dp_best.lane\[2\].lane.tag_index\[2\]\[3\]_reg/SCD
hold11605,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11604,dp_best.entry\[14\].value\[8\]_reg/SCD
hold11606,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11605,dp_best.entry\[14\].value\[1\]_reg/SCD
hold11607,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11606,
hold11608,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11607,
hold11610,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11609,
hold11611,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11610,dp_best.entry\[10\].value\[15\]_reg/SCD
hold11612,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11611,dp_best.entry\[1\].value\[8\]_reg/SCD
hold11613,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11612,
hold11614,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11613,dp_best.entry\[11\].value\[1\]_reg/SCD
hold11615,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11614,dp_best.entry\[4\].value\[12\]_reg/SCD
hold11617,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11616,
hold11618,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11617,dp_best.entry\[4\].value\[28\]_reg/SCD
hold11619,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11618,dp_best.lane\[2\].lane.delta_gr\[3\]_reg/SCD
hold11620,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11619,dp_best.lane\[2\].lane.tag_zero\[0\]_reg/D
hold11621,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11620,dp_best.entry\[11\].value\[17\]_reg/SCD
hold11622,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11621,dp_best.row_slot\[2\]\[7\]_reg/SCD
hold11623,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11622,dp_best.entry\[14\].value\[23\]_reg/SCD
hold11624,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11623,dp_best.entry\[17\].value\[12\]_reg/SCD
hold11625,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11624,dp_best.entry\[21\].value\[19\]_reg/SCD
hold11626,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11625,
hold11627,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11626,dp_best.entry\[14\].value\[16\]_reg/SCD
hold11628,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11627,dp_best.lane\[2\].lane.delta_sq\[1\]\[0\]_reg/SCD
hold11629,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11628,
hold11630,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11629,
hold11632,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11631,
hold11633,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11632,dp_best.entry\[4\].value\[18\]_reg/SCD
hold11634,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11633,dp_best.entry\[21\].value\[21\]_reg/SCD
hold11636,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11635,window.select_bottom_sq\[20\]_reg/SCD
hold11637,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11636,
hold11639,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11638,window.select_top_sq\[16\]_reg/SCD
hold11640,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11639,
hold11642,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11641,dp_best.lane\[2\].lane.tag_index\[0\]\[2\]_reg/D
hold11643,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11642,dp_best.lane\[1\].lane.ground_cost\[3\]\[16\]_reg/SCD
hold11644,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11643,
hold11645,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11644,dp_best.lane\[2\].lane.tag_index\[0\]\[1\]_reg/D
hold11646,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11645,dp_best.entry\[10\].value\[11\]_reg/SCD
hold11647,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11646,dp_best.lane\[1\].lane.side_cost\[7\]_reg/SCD
hold11648,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11647,
hold11649,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11648,dp_best.entry\[16\].value\[17\]_reg/SCD
hold11650,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11649,window.select_length\[6\]_reg/SCD
hold11651,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11650,dp_best.entry\[14\].value\[24\]_reg/SCD
hold11652,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11651,dp_best.entry\[4\].value\[19\]_reg/SCD
hold11654,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11653,
hold11655,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11654,dp_best.entry\[10\].value\[16\]_reg/SCD
hold11656,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11655,dp_best.lane\[1\].lane.sky_cost\[0\]\[15\]_reg/SCD
hold11657,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11656,dp_best.entry\[10\].value\[4\]_reg/SCD
hold11658,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11657,dp_best.entry\[4\].value\[1\]_reg/SCD
hold11659,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11658,
hold11660,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11659,window.select_length\[13\]_reg/SCD
hold11661,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11660,dp_best.entry\[4\].value\[4\]_reg/SCD
hold11662,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11661,dp_best.entry\[20\].value\[5\]_reg/SCD
hold11663,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11662,
hold11664,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11663,dp_best.entry\[10\].value\[9\]_reg/SCD
hold11666,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11665,dp_best.entry\[13\].value\[10\]_reg/SCD
hold11667,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11666,dp_best.entry\[21\].value\[12\]_reg/SCD
hold11668,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11667,dp_best.entry\[18\].value\[18\]_reg/SCD
hold11669,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11668,dp_best.entry\[4\].value\[3\]_reg/SCD
hold11787,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11786,dp_best.entry\[12\].value\[0\]_reg/SCD
hold11788,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11787,backtrack.mean_top\[7\]_reg/D
hold11789,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11788,
hold11790,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11789,dp_best.entry\[3\].value\[22\]_reg/SCD
hold11791,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11790,dp_best.entry\[15\].value\[25\]_reg/SCD
hold11792,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11791,dp_best.cost_class\[2\]_reg/SCD
hold11793,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11792,dp_best.lane\[1\].lane.side_class\[1\]_reg/SCD
hold11794,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11793,dp_best.lane\[2\].lane.delta_sq\[2\]\[24\]_reg/SCD
load_slew11670,added,,sky130_fd_sc_hd__buf_8,,net11669,
load_slew11671,added,,sky130_fd_sc_hd__buf_16,,net11670,objacc.disparity_quotient\[10\]_reg/SCE objacc.disparity_quotient\[11\]_reg/SCE objacc.disparity_quotient\[9\]_reg/SCE ...
load_slew11672,added,,sky130_fd_sc_hd__buf_16,,net11671,axis_out.m_axis_tdata\[25\]_reg/SCE axis_out.m_axis_tdata\[26\]_reg/SCE axis_out.m_axis_tdata\[27\]_reg/SCE ...
load_slew11684,added,,sky130_fd_sc_hd__buf_16,,net11683,axis_out.object_head\[31\]_reg/SCE axis_out.object_head\[33\]_reg/SCE axis_out.object_storage\[0\]\[31\]_reg/SCE ...
load_slew11685,added,,sky130_fd_sc_hd__buf_16,,net11684,merge.cmd_depth\[10\]_reg/SCE merge.cmd_depth\[7\]_reg/SCE merge.cmd_flow\[0\]_reg/SCE ...
load_slew11686,added,,sky130_fd_sc_hd__buf_16,,net11685,axis_out.object_storage\[0\]\[41\]_reg/SCE axis_out.object_storage\[0\]\[42\]_reg/SCE axis_out.object_storage\[0\]\[43\]_reg/SCE ...
load_slew11687,added,,sky130_fd_sc_hd__buf_16,,net11686,axis_out.m_axis_tdata\[2\]_reg/SCE axis_out.m_axis_tdata\[61\]_reg/SCE axis_out.m_axis_tdata\[63\]_reg/SCE ...
load_slew11688,added,,sky130_fd_sc_hd__buf_16,,net11687,axis_out.last_grant_object_reg/SCE axis_out.m_axis_tdata\[52\]_reg/SCE axis_out.m_axis_tdata\[54\]_reg/SCE ...
load_slew11690,added,,sky130_fd_sc_hd__buf_16,,net11689,axis_out.frame_done_event_reg/SCE merge.cmd_bottom\[1\]_reg/SCE merge.cmd_bottom\[2\]_reg/SCE ...
load_slew11691,added,,sky130_fd_sc_hd__buf_16,,net11690,axis_out.m_axis_tdata\[42\]_reg/SCE axis_out.m_axis_tdata\[45\]_reg/SCE axis_out.m_axis_tdata\[48\]_reg/SCE ...
load_slew11693,added,,sky130_fd_sc_hd__buf_16,,net11692,axis_out.stixel_head\[22\]_reg/SCE axis_out.stixel_head\[4\]_reg/SCE axis_out.stixel_head\[57\]_reg/SCE ...
load_slew11694,added,,sky130_fd_sc_hd__buf_16,,net11693,axis_out.stixel_head\[24\]_reg/SCE axis_out.stixel_storage\[0\]\[38\]_reg/SCE axis_out.stixel_storage\[0\]\[45\]_reg/SCE ...
load_slew11695,added,,sky130_fd_sc_hd__buf_16,,net11694,axis_out.stixel_head\[2\]_reg/SCE axis_out.stixel_head\[62\]_reg/SCE axis_out.stixel_storage\[0\]\[1\]_reg/SCE ...
load_slew11696,added,,sky130_fd_sc_hd__buf_16,,net11695,merge.found_rank\[0\]_reg/SCE merge.found_rank\[1\]_reg/SCE merge.found_rank\[2\]_reg/SCE ...
load_slew11697,added,,sky130_fd_sc_hd__buf_16,,net11696,merge.cmd_column\[0\]_reg/SCE merge.cmd_column\[3\]_reg/SCE merge.cmd_column\[4\]_reg/SCE ...
load_slew11699,added,,sky130_fd_sc_hd__buf_16,,net11698,merge.in_use\[25\]_reg/SCE merge.in_use\[33\]_reg/SCE merge.in_use\[34\]_reg/SCE ...
load_slew11700,added,,sky130_fd_sc_hd__buf_16,,net11699,merge.found_slot\[5\]_reg/SCE merge.found_slot\[6\]_reg/SCE merge.found_slot\[7\]_reg/SCE ...
load_slew11705,added,,sky130_fd_sc_hd__buf_16,,net11704,
load_slew11707,added,,sky130_fd_sc_hd__buf_16,,net11706,merge.find_label\[4\]_reg/SCE merge.find_label\[7\]_reg/SCE merge.find_label\[8\]_reg/SCE ...
load_slew11708,added,,sky130_fd_sc_hd__buf_16,,net11707,
load_slew11709,added,,sky130_fd_sc_hd__buf_16,,net11708,
load_slew11710,added,,sky130_fd_sc_hd__buf_16,,net11709,merge.depth_tol\[7\]_reg/SCE merge.depth_tol\[8\]_reg/SCE merge.list\[0\].sram.enable_reg/SCE ...
load_slew11712,added,,sky130_fd_sc_hd__buf_16,,net11711,backtrack.backtrack_bottom\[1\]_reg/SCE backtrack.backtrack_bottom\[2\]_reg/SCE backtrack.backtrack_bottom\[5\]_reg/SCE ...
load_slew11713,added,,sky130_fd_sc_hd__buf_16,,net11712,backtrack.backtrack_class\[0\]_reg/SCE backtrack.backtrack_depth\[1\]_reg/SCE backtrack.backtrack_flow\[0\]_reg/SCE ...
load_slew11714,added,,sky130_fd_sc_hd__buf_16,,net11713,backtrack.backtrack_class\[1\]_reg/SCE backtrack.backtrack_depth\[0\]_reg/SCE backtrack.backtrack_depth\[10\]_reg/SCE ...
load_slew11715,added,,sky130_fd_sc_hd__buf_16,,net11714,backtrack.entry_flow_offset\[2\]_reg/SCE backtrack.entry_flow_offset\[3\]_reg/SCE backtrack.entry_flow_offset\[4\]_reg/SCE ...
load_slew11716,added,,sky130_fd_sc_hd__buf_16,,net11715,backtrack.entry_depth_difference\[8\]_reg/SCE backtrack.entry_flow_offset\[0\]_reg/SCE backtrack.entry_flow_offset\[10\]_reg/SCE ...
load_slew11721,added,,sky130_fd_sc_hd__buf_16,,net11720,backtrack.entry_depth_difference\[0\]_reg/SCE backtrack.entry_depth_difference\[10\]_reg/SCE backtrack.entry_depth_difference\[11\]_reg/SCE ...
load_slew11722,added,,sky130_fd_sc_hd__buf_16,,net11721,
load_slew11723,added,,sky130_fd_sc_hd__buf_16,,net11722,axis_in.frame_penalty_ground\[5\]_reg/SCE axis_in.frame_penalty_ground\[6\]_reg/SCE backtrack.backtrack_column\[1\]_reg/SCE ...
load_slew11724,added,,sky130_fd_sc_hd__buf_16,,net11723,axis_in.abort_pending_reg/SCE axis_in.bank_reg/SCE axis_in.cell_bank_reg/SCE ...
load_slew11726,added,,sky130_fd_sc_hd__buf_16,,net11725,axis_in.frame_penalty_ground\[4\]_reg/SCE axis_in.frame_penalty_object\[0\]_reg/SCE axis_in.frame_penalty_sky\[0\]_reg/SCE ...
load_slew11727,added,,sky130_fd_sc_hd__buf_16,,net11726,axis_in.frame_number\[11\]_reg/SCE axis_in.frame_number\[6\]_reg/SCE axis_in.frame_number\[7\]_reg/SCE ...
load_slew11729,added,,sky130_fd_sc_hd__buf_16,,net11728,dp_best.cost_index\[0\]_reg/SCE dp_best.cost_index\[11\]_reg/SCE dp_best.cost_index\[1\]_reg/SCE ...
load_slew11733,added,,sky130_fd_sc_hd__buf_16,,net11732,dp_best.bank\[0\].memory.write_data\[13\]_reg/SCE dp_best.bank\[0\].memory.write_data\[14\]_reg/SCE dp_best.bank\[0\].memory.write_data\[17\]_reg/SCE ...
load_slew11739,added,,sky130_fd_sc_hd__buf_16,,net11738,axis_in.frame_number\[2\]_reg/SCE axis_in.frame_number\[4\]_reg/SCE axis_in.frame_penalty_ground\[8\]_reg/SCE ...
load_slew11741,added,,sky130_fd_sc_hd__buf_16,,net11740,dp_best.row_slot\[3\]\[27\]_reg/SCE window.entry_gr\[0\]\[22\]_reg/SCE window.entry_gr\[0\]\[29\]_reg/SCE ...
load_slew11743,added,,sky130_fd_sc_hd__buf_16,,net11742,prefix.sum_sq\[10\]_reg/SCE prefix.sum_sq\[11\]_reg/SCE prefix.sum_sq\[12\]_reg/SCE ...
load_slew11745,added,,sky130_fd_sc_hd__buf_16,,net11744,dp_best.lane\[0\].lane.delta_gr\[13\]_reg/SCE dp_best.lane\[0\].lane.delta_gr\[14\]_reg/SCE dp_best.lane\[0\].lane.delta_gr\[16\]_reg/SCE ...
load_slew11746,added,,sky130_fd_sc_hd__buf_16,,net11745,dp_best.lane\[0\].lane.delta_gr\[0\]_reg/SCE dp_best.lane\[0\].lane.delta_gr\[11\]_reg/SCE dp_best.lane\[0\].lane.delta_gr\[8\]_reg/SCE ...
load_slew11749,added,,sky130_fd_sc_hd__buf_16,,net11748,dp_best.lane\[0\].lane.delta_gr\[2\]_reg/SCE dp_best.lane\[1\].lane.delta_gr\[0\]_reg/SCE window.entry_gr\[0\]\[20\]_reg/SCE ...
load_slew11751,added,,sky130_fd_sc_hd__buf_16,,net11750,dp_best.entry\[0\].value\[1\]_reg/SCE dp_best.entry\[10\].value\[0\]_reg/SCE dp_best.entry\[10\].value\[21\]_reg/SCE ...
load_slew11752,added,,sky130_fd_sc_hd__buf_16,,net11751,dp_best.add_total\[29\]_reg/SCE dp_best.add_total\[32\]_reg/SCE dp_best.add_total\[33\]_reg/SCE ...
load_slew11754,added,,sky130_fd_sc_hd__buf_16,,net11753,dp_best.add_total\[51\]_reg/SCE dp_best.add_total\[52\]_reg/SCE dp_best.add_total\[53\]_reg/SCE ...
load_slew11755,added,,sky130_fd_sc_hd__buf_16,,net11754,dp_best.lane\[0\].lane.delta_gr\[10\]_reg/SCE dp_best.lane\[0\].lane.delta_gr\[7\]_reg/SCE dp_best.lane\[0\].lane.delta_gr\[9\]_reg/SCE ...
load_slew11758,added,,sky130_fd_sc_hd__buf_16,,net11757,axis_in.beat_data\[15\]_reg/SCE axis_in.beat_data\[17\]_reg/SCE axis_in.beat_data\[19\]_reg/SCE ...
load_slew11759,added,,sky130_fd_sc_hd__buf_16,,net11758,dp_best.entry\[0\].value\[11\]_reg/SCE dp_best.entry\[0\].value\[12\]_reg/SCE dp_best.entry\[0\].value\[19\]_reg/SCE ...
load_slew11760,added,,sky130_fd_sc_hd__buf_16,,net11759,dp_best.lane\[0\].lane.delta_sd\[0\]\[10\]_reg/SCE dp_best.lane\[0\].lane.delta_sd\[0\]\[11\]_reg/SCE dp_best.lane\[0\].lane.delta_sd\[0\]\[12\]_reg/SCE ...
load_slew11761,added,,sky130_fd_sc_hd__buf_16,,net11760,dp_best.lane\[1\].lane.tag_length\[0\]\[3\]_reg/SCE window.entry_sk\[0\]\[24\]_reg/SCE window.entry_sk\[0\]\[27\]_reg/SCE ...
load_slew11762,added,,sky130_fd_sc_hd__buf_16,,net11761,regs.cfg_flow_tol\[10\]_reg/SCE regs.cfg_flow_tol\[4\]_reg/SCE regs.cfg_flow_tol\[5\]_reg/SCE ...
load_slew11764,added,,sky130_fd_sc_hd__buf_16,,net11763,dp_best.lane\[0\].lane.delta_sk\[11\]_reg/SCE dp_best.lane\[0\].lane.delta_sk\[4\]_reg/SCE dp_best.lane\[0\].lane.delta_sk\[6\]_reg/SCE ...
load_slew11766,added,,sky130_fd_sc_hd__buf_16,,net11765,dp_best.cost_class\[2\]_reg/SCE dp_best.lane\[0\].lane.ground_cost\[0\]\[5\]_reg/SCE dp_best.lane\[0\].lane.ground_cost\[1\]\[5\]_reg/SCE ...
load_slew11767,added,,sky130_fd_sc_hd__buf_16,,net11766,dp_best.lane\[1\].lane.tag_length\[5\]\[3\]_reg/SCE dp_best.lane\[1\].lane.tag_length\[6\]\[3\]_reg/SCE window.entry_sk\[0\]\[31\]_reg/SCE ...
load_slew11769,added,,sky130_fd_sc_hd__buf_16,,net11768,window.entry_sq\[0\]\[19\]_reg/SCE window.entry_sq\[0\]\[43\]_reg/SCE window.entry_sq\[0\]\[45\]_reg/SCE ...
load_slew11771,added,,sky130_fd_sc_hd__buf_16,,net11770,dp_best.lane\[0\].lane.delta_sq\[0\]\[2\]_reg/SCE dp_best.lane\[0\].lane.delta_sq\[0\]\[3\]_reg/SCE dp_best.lane\[0\].lane.delta_sq\[0\]\[4\]_reg/SCE ...
load_slew11772,added,,sky130_fd_sc_hd__buf_16,,net11771,window.entry_sd\[0\]\[22\]_reg/SCE window.entry_sd\[0\]\[24\]_reg/SCE window.entry_sd\[0\]\[25\]_reg/SCE ...
load_slew11775,added,,sky130_fd_sc_hd__buf_16,,net11774,axis_in.frame_flow_tol\[0\]_reg/SCE axis_in.frame_flow_tol\[6\]_reg/SCE axis_in.frame_height_tol\[4\]_reg/SCE ...
load_slew11777,added,,sky130_fd_sc_hd__buf_16,,net11776,prefix.memory_write_mask\[2\]_reg/SCE window.entry_sq\[0\]\[10\]_reg/SCE window.entry_sq\[0\]\[37\]_reg/SCE ...
load_slew11778,added,,sky130_fd_sc_hd__buf_16,,net11777,dp_best.lane\[0\].lane.delta_sd\[0\]\[0\]_reg/SCE dp_best.lane\[0\].lane.delta_sd\[0\]\[1\]_reg/SCE dp_best.lane\[0\].lane.delta_sd\[1\]\[2\]_reg/SCE ...
max_cap11692,added,,sky130_fd_sc_hd__buf_16,,net11691,axis_out.stixel_storage\[0\]\[3\]_reg/SCE axis_out.stixel_storage\[0\]\[62\]_reg/SCE axis_out.stixel_storage\[1\]\[3\]_reg/SCE ...
max_cap11738,added,,sky130_fd_sc_hd__buf_16,,net11737,axis_in.beat_user\[1\]_reg/SCE axis_in.cell_data\[13\]_reg/SCE axis_in.cell_data\[14\]_reg/SCE ...
wire11673,added,,sky130_fd_sc_hd__buf_16,,net11672,axis_out.m_axis_tdata\[32\]_reg/SCE axis_out.m_axis_tdata\[33\]_reg/SCE axis_out.object_head\[24\]_reg/SCE ...
wire11674,added,,sky130_fd_sc_hd__buf_16,,net11673,objacc.disparity_step\[0\]_reg/SCE objacc.disparity_step\[1\]_reg/SCE objacc.disparity_step\[4\]_reg/SCE ...
wire11675,added,,sky130_fd_sc_hd__buf_16,,net11674,objacc.disparity_step\[10\]_reg/SCE objacc.disparity_step\[11\]_reg/SCE objacc.disparity_step\[12\]_reg/SCE ...
wire11676,added,,sky130_fd_sc_hd__buf_12,,net11675,
wire11677,added,,sky130_fd_sc_hd__buf_16,,net11676,axis_out.m_axis_tdata\[0\]_reg/SCE axis_out.m_axis_tdata\[18\]_reg/SCE axis_out.m_axis_tdata\[1\]_reg/SCE ...
wire11678,added,,sky130_fd_sc_hd__buf_16,,net11677,axis_out.m_axis_tdata\[22\]_reg/SCE axis_out.m_axis_tdata\[23\]_reg/SCE axis_out.m_axis_tdata\[24\]_reg/SCE ...
wire11679,added,,sky130_fd_sc_hd__buf_16,,net11678,axis_out.m_axis_tdata\[11\]_reg/SCE axis_out.m_axis_tdata\[12\]_reg/SCE axis_out.m_axis_tdata\[13\]_reg/SCE ...
wire11680,added,,sky130_fd_sc_hd__buf_12,,net11679,
wire11681,added,,sky130_fd_sc_hd__buf_16,,net11680,
wire11682,added,,sky130_fd_sc_hd__buf_16,,net11681,axis_out.stixel_storage\[0\]\[10\]_reg/SCE axis_out.stixel_storage\[0\]\[11\]_reg/SCE axis_out.stixel_storage\[0\]\[12\]_reg/SCE ...
wire11683,added,,sky130_fd_sc_hd__buf_16,,net11682,axis_out.m_axis_tdata\[10\]_reg/SCE axis_out.m_axis_tdata\[15\]_reg/SCE axis_out.m_axis_tdata\[6\]_reg/SCE ...
wire11689,added,,sky130_fd_sc_hd__buf_16,,net11688,axis_out.stixel_head\[10\]_reg/SCE axis_out.stixel_head\[11\]_reg/SCE axis_out.stixel_head\[13\]_reg/SCE ...
wire11698,added,,sky130_fd_sc_hd__buf_2,,net11697,
wire11701,added,,sky130_fd_sc_hd__buf_16,,net11700,merge.in_use\[105\]_reg/SCE merge.in_use\[106\]_reg/SCE merge.in_use\[108\]_reg/SCE ...
wire11702,added,,sky130_fd_sc_hd__buf_12,,net11701,
wire11703,added,,sky130_fd_sc_hd__buf_16,,net11702,axis_out.stixel_storage\[0\]\[56\]_reg/SCE axis_out.stixel_storage\[0\]\[61\]_reg/SCE axis_out.stixel_storage\[11\]\[56\]_reg/SCE ...
wire11704,added,,sky130_fd_sc_hd__buf_16,,net11703,
wire11706,added,,sky130_fd_sc_hd__buf_16,,net11705,
wire11711,added,,sky130_fd_sc_hd__buf_16,,net11710,merge.command_item\[12\]_reg/SCE merge.command_item\[13\]_reg/SCE merge.command_item\[14\]_reg/SCE ...
wire11717,added,,sky130_fd_sc_hd__buf_12,,net11716,
wire11718,added,,sky130_fd_sc_hd__buf_16,,net11717,
wire11719,added,,sky130_fd_sc_hd__buf_16,,net11718,
wire11720,added,,sky130_fd_sc_hd__buf_16,,net11719,backtrack.depth_mean\[12\]_reg/SCE backtrack.depth_mean\[13\]_reg/SCE backtrack.depth_product_high\[0\]_reg/SCE ...
wire11725,added,,sky130_fd_sc_hd__buf_16,,net11724,axis_in.cell_row\[4\]_reg/SCE axis_in.cell_row\[5\]_reg/SCE axis_in.cell_row\[6\]_reg/SCE ...
wire11728,added,,sky130_fd_sc_hd__buf_16,,net11727,dp_best.bank\[0\].memory.read_data\[14\]_reg/SCE dp_best.bank\[0\].memory.read_data\[20\]_reg/SCE dp_best.bank\[0\].memory.read_data\[21\]_reg/SCE ...
wire11730,added,,sky130_fd_sc_hd__buf_16,,net11729,dp_best.cost_index\[13\]_reg/SCE dp_best.cost_index\[7\]_reg/SCE dp_best.cost_index\[8\]_reg/SCE ...
wire11731,added,,sky130_fd_sc_hd__buf_16,,net11730,axis_in.beat_last_reg/SCE axis_in.beat_user\[0\]_reg/SCE axis_in.beat_valid_reg/SCE ...
wire11732,added,,sky130_fd_sc_hd__buf_16,,net11731,dp_best.bank\[0\].memory.read_data\[3\]_reg/SCE dp_best.bank\[0\].memory.read_data\[5\]_reg/SCE dp_best.bank\[0\].memory.read_data\[6\]_reg/SCE ...
wire11734,added,,sky130_fd_sc_hd__buf_16,,net11733,dp_best.add_last_reg/SCE dp_best.add_valid\[2\]_reg/SCE dp_best.cost_length\[4\]_reg/SCE ...
wire11735,added,,sky130_fd_sc_hd__buf_16,,net11734,dp_best.cost_length\[3\]_reg/SCE dp_best.lane\[0\].lane.tag_length\[0\]\[1\]_reg/SCE dp_best.lane\[0\].lane.tag_length\[1\]\[0\]_reg/SCE ...
wire11736,added,,sky130_fd_sc_hd__buf_16,,net11735,axis_in.beat_data\[12\]_reg/SCE axis_in.beat_data\[13\]_reg/SCE axis_in.beat_data\[14\]_reg/SCE ...
wire11737,added,,sky130_fd_sc_hd__buf_16,,net11736,prefix.memory_write_data\[11\]_reg/SCE prefix.memory_write_data\[13\]_reg/SCE prefix.memory_write_data\[14\]_reg/SCE ...
wire11740,added,,sky130_fd_sc_hd__buf_16,,net11739,dp_best.cost_index\[12\]_reg/SCE dp_best.cost_index\[14\]_reg/SCE dp_best.cost_index\[6\]_reg/SCE ...
wire11742,added,,sky130_fd_sc_hd__buf_16,,net11741,axis_in.frame_confidence_min\[7\]_reg/SCE axis_in.frame_depth_tol\[10\]_reg/SCE axis_in.frame_depth_tol\[11\]_reg/SCE ...
wire11744,added,,sky130_fd_sc_hd__buf_16,,net11743,window.entry_sd\[10\]\[22\]_reg/SCE window.entry_sd\[10\]\[2\]_reg/SCE window.entry_sd\[11\]\[22\]_reg/SCE ...
wire11747,added,,sky130_fd_sc_hd__buf_16,,net11746,dp_best.cost_index\[10\]_reg/SCE dp_best.cost_index\[5\]_reg/SCE dp_best.entry\[0\].value\[22\]_reg/SCE ...
wire11748,added,,sky130_fd_sc_hd__buf_16,,net11747,dp_best.add_class\[2\]_reg/SCE dp_best.add_class\[3\]_reg/SCE dp_best.add_class\[4\]_reg/SCE ...
wire11750,added,,sky130_fd_sc_hd__buf_16,,net11749,axis_in.beat_data\[20\]_reg/SCE axis_in.beat_data\[24\]_reg/SCE axis_in.beat_data\[29\]_reg/SCE ...
wire11753,added,,sky130_fd_sc_hd__buf_16,,net11752,axis_in.discard_count\[11\]_reg/SCE axis_in.discard_count\[14\]_reg/SCE axis_in.discard_count\[15\]_reg/SCE ...
wire11756,added,,sky130_fd_sc_hd__buf_16,,net11755,dp_best.lane\[1\].lane.tag_length\[2\]\[3\]_reg/SCE dp_best.lane\[1\].lane.tag_length\[3\]\[3\]_reg/SCE dp_best.lane\[1\].lane.tag_length\[4\]\[3\]_reg/SCE ...
wire11757,added,,sky130_fd_sc_hd__buf_16,,net11756,axis_in.beat_data\[0\]_reg/SCE axis_in.beat_data\[10\]_reg/SCE axis_in.beat_data\[11\]_reg/SCE ...
wire11763,added,,sky130_fd_sc_hd__buf_16,,net11762,dp_best.entry\[0\].value\[14\]_reg/SCE dp_best.entry\[0\].value\[18\]_reg/SCE dp_best.entry\[0\].value\[4\]_reg/SCE ...
wire11765,added,,sky130_fd_sc_hd__buf_16,,net11764,window.entry_sk\[0\]\[32\]_reg/SCE window.entry_sk\[1\]\[13\]_reg/SCE window.entry_sk\[1\]\[14\]_reg/SCE ...
wire11768,added,,sky130_fd_sc_hd__buf_16,,net11767,dp_best.lane\[1\].lane.tag_length\[1\]\[3\]_reg/SCE window.entry_sk\[3\]\[29\]_reg/SCE window.entry_sk\[4\]\[11\]_reg/SCE ...
wire11770,added,,sky130_fd_sc_hd__buf_16,,net11769,prefix.square\[7\]_reg/SCE prefix.sum_sq\[2\]_reg/SCE prefix.sum_sq\[4\]_reg/SCE ...
wire11773,added,,sky130_fd_sc_hd__buf_16,,net11772,window.entry_sq\[0\]\[38\]_reg/SCE window.entry_sq\[10\]\[10\]_reg/SCE window.entry_sq\[10\]\[12\]_reg/SCE ...
wire11774,added,,sky130_fd_sc_hd__buf_16,,net11773,dp_best.entry\[10\].value\[13\]_reg/SCE dp_best.entry\[10\].value\[17\]_reg/SCE dp_best.entry\[11\].value\[13\]_reg/SCE ...
wire11776,added,,sky130_fd_sc_hd__buf_16,,net11775,dp_best.cost_value\[22\]_reg/SCE dp_best.cost_value\[23\]_reg/SCE dp_best.cost_value\[24\]_reg/SCE ...
wire11779,added,,sky130_fd_sc_hd__buf_16,,net11778,dp_best.lane\[0\].lane.delta_sd\[1\]\[0\]_reg/SCE dp_best.lane\[0\].lane.delta_sd\[1\]\[10\]_reg/SCE dp_best.lane\[0\].lane.delta_sd\[1\]\[16\]_reg/SCE ...
wire11780,added,,sky130_fd_sc_hd__buf_16,,net11779,dp_best.add_total\[10\]_reg/SCE dp_best.add_total\[11\]_reg/SCE dp_best.add_total\[12\]_reg/SCE ...
wire11781,added,,sky130_fd_sc_hd__buf_16,,net11780,dp_best.lane\[0\].lane.delta_sq\[0\]\[1\]_reg/SCE dp_best.lane\[0\].lane.delta_sq\[1\]\[1\]_reg/SCE dp_best.lane\[0\].lane.delta_sq\[2\]\[1\]_reg/SCE ...
wire11782,added,,sky130_fd_sc_hd__buf_16,,net11781,dp_best.lane\[0\].lane.delta_sd\[1\]\[11\]_reg/SCE dp_best.lane\[0\].lane.delta_sd\[1\]\[12\]_reg/SCE dp_best.lane\[0\].lane.delta_sd\[1\]\[13\]_reg/SCE ...
wire11783,added,,sky130_fd_sc_hd__buf_16,,net11782,dp_best.lane\[1\].lane.delta_sd\[0\]\[11\]_reg/SCE dp_best.lane\[1\].lane.delta_sd\[0\]\[12\]_reg/SCE dp_best.lane\[1\].lane.delta_sd\[0\]\[1\]_reg/SCE ...
wire11784,added,,sky130_fd_sc_hd__buf_12,,net11783,
wire11785,added,,sky130_fd_sc_hd__buf_12,,net11784,
wire11786,added,,sky130_fd_sc_hd__buf_12,,net11785,
axis_in.frame_number\[4\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,frame_number\[4\],axis_in.next_penalty_ground\[8\]_reg/SCD
axis_in.frame_number\[9\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,frame_number\[9\],axis_in.frame_penalty_sky\[15\]_reg/SCD
axis_out.cell_2786,resized,sky130_fd_sc_hd__o21ai_0,sky130_fd_sc_hd__o21ai_1,0.00,_06350_,
axis_out.cell_3852,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,0.00,_07312_,
axis_out.cell_3941,resized,sky130_fd_sc_hd__nor3_1,sky130_fd_sc_hd__nor3_2,1.84,_07389_,
axis_out.stixel_head\[51\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,axis_out.stixel_head\[51\],axis_out.stixel_storage\[5\]\[53\]_reg/SCD
axis_out.stixel_head\[53\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,axis_out.stixel_head\[53\],axis_out.stixel_storage\[1\]\[53\]_reg/SCD
backtrack.cell_9148,resized,sky130_fd_sc_hd__o32ai_2,sky130_fd_sc_hd__o32ai_4,0.00,_09420_,backtrack.entry_recip\[15\]_reg/D
backtrack.flow_product_low\[22\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,backtrack.flow_product_low\[22\],backtrack.flow_product_low\[16\]_reg/SCD
dp_best.cell_12315,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,0.00,_26690_,
dp_best.cell_17768,resized,sky130_fd_sc_hd__a31o_1,sky130_fd_sc_hd__a31o_2,0.00,_31894_,
dp_best.cell_17857,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,0.92,_31983_,
dp_best.cell_18659,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,0.46,_32785_,
dp_best.cell_20645,resized,sky130_fd_sc_hd__inv_1,sky130_fd_sc_hd__inv_2,0.00,_34679_,
dp_best.cell_21303,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,1.38,_35302_,
dp_best.cell_22200,resized,sky130_fd_sc_hd__o2111a_1,sky130_fd_sc_hd__o2111a_2,0.46,_36192_,
dp_best.cell_22269,resized,sky130_fd_sc_hd__xnor2_1,sky130_fd_sc_hd__xnor2_2,0.00,_18984_,dp_best.add_total\[37\]_reg/D
dp_best.cell_24102,resized,sky130_fd_sc_hd__nor3_2,sky130_fd_sc_hd__nor3_4,0.00,_37863_,
dp_best.cell_24321,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,0.00,_38082_,
dp_best.cell_24373,resized,sky130_fd_sc_hd__nand4_1,sky130_fd_sc_hd__nand4_2,2.30,_38134_,
dp_best.cell_2595,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,1.38,_45452_,
dp_best.cell_29829,resized,sky130_fd_sc_hd__o21ai_1,sky130_fd_sc_hd__o21ai_2,0.00,_42846_,
dp_best.cell_2993,resized,sky130_fd_sc_hd__inv_1,sky130_fd_sc_hd__inv_2,0.00,_45850_,
dp_best.cell_3954,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,0.92,_18681_,dp_best.lane\[0\].lane.mean_low\[15\]_reg/D
dp_best.cell_833,resized,sky130_fd_sc_hd__inv_1,sky130_fd_sc_hd__inv_2,0.00,_43805_,
dp_best.token_column\[8\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.92,token_column\[8\],
load_slew11025,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11024,prefix.memory_write_data\[3\]_reg/SCE window.entry_sd\[0\]\[21\]_reg/SCE window.entry_sd\[10\]\[21\]_reg/SCE ...
load_slew11034,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11033,dp_best.lane\[0\].lane.object_high\[15\]_reg/SCE window.select_bottom_sq\[51\]_reg/SCE window.select_bottom_sq\[83\]_reg/SCE
load_slew11037,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11036,window.entry_gr\[0\]\[24\]_reg/SCE window.entry_gr\[0\]\[27\]_reg/SCE window.entry_gr\[10\]\[24\]_reg/SCE ...
load_slew11038,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11037,window.entry_gr\[0\]\[25\]_reg/SCE window.entry_gr\[0\]\[31\]_reg/SCE window.entry_gr\[10\]\[25\]_reg/SCE ...
load_slew11039,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11038,window.entry_sk\[4\]\[13\]_reg/SCE window.entry_sk\[4\]\[31\]_reg/SCE window.entry_sk\[5\]\[13\]_reg/SCE ...
load_slew11040,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11039,window.entry_sq\[10\]\[36\]_reg/SCE window.entry_sq\[10\]\[8\]_reg/SCE window.entry_sq\[11\]\[4\]_reg/SCE ...
load_slew11045,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11044,dp_best.add_length\[0\]_reg/SCE dp_best.add_length\[10\]_reg/SCE dp_best.add_length\[11\]_reg/SCE ...
load_slew11046,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11045,dp_best.add_class\[1\]_reg/SCE dp_best.add_total\[23\]_reg/SCE dp_best.add_total\[24\]_reg/SCE ...
load_slew11048,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11047,dp_best.entry\[0\].gate.icg/SCE dp_best.entry\[0\].value\[26\]_reg/SCE dp_best.entry\[0\].value\[28\]_reg/SCE ...
load_slew11049,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11048,dp_best.add_class\[0\]_reg/SCE dp_best.add_total\[22\]_reg/SCE dp_best.add_total\[27\]_reg/SCE ...
load_slew11051,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11050,dp_best.lane\[1\].lane.object_cost\[15\]_reg/SCE dp_best.lane\[1\].lane.object_cost\[16\]_reg/SCE dp_best.lane\[1\].lane.object_cost\[17\]_reg/SCE ...
load_slew11053,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11052,dp_best.row_slot\[0\]\[12\]_reg/SCE dp_best.row_slot\[0\]\[32\]_reg/SCE dp_best.row_slot\[0\]\[5\]_reg/SCE ...
load_slew11054,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11053,dp_best.row_slot\[0\]\[23\]_reg/SCE dp_best.row_slot\[0\]\[8\]_reg/SCE dp_best.row_slot\[1\]\[8\]_reg/SCE ...
load_slew11056,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11055,dp_best.lane\[0\].lane.delta_gr\[1\]_reg/SCE dp_best.lane\[0\].lane.delta_gr\[3\]_reg/SCE dp_best.lane\[0\].lane.delta_gr\[4\]_reg/SCE ...
load_slew11058,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11057,window.entry_sq\[7\]\[34\]_reg/SCE
load_slew11059,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11058,dp_best.row_pop_reg/SCE dp_best.row_slot\[0\]\[55\]_reg/SCE dp_best.row_slot\[0\]\[56\]_reg/SCE ...
load_slew11062,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11061,axis_in.cell_column\[6\]_reg/SCE axis_in.cell_column\[7\]_reg/SCE axis_in.enable_sampled_reg/SCE ...
load_slew11065,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11064,dp_best.lane\[0\].lane.ground_cost\[0\]\[0\]_reg/SCE dp_best.lane\[0\].lane.ground_cost\[0\]\[13\]_reg/SCE dp_best.lane\[0\].lane.ground_cost\[0\]\[14\]_reg/SCE ...
load_slew11069,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11068,dp_best.lane\[1\].lane.delta_sq\[0\]\[3\]_reg/SCE dp_best.lane\[1\].lane.delta_sq\[1\]\[3\]_reg/SCE dp_best.lane\[1\].lane.delta_sq\[2\]\[3\]_reg/SCE ...
load_slew11070,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11069,dp_best.entry\[0\].value\[13\]_reg/SCE dp_best.entry\[0\].value\[15\]_reg/SCE dp_best.entry\[0\].value\[16\]_reg/SCE ...
load_slew11075,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11074,backtrack.backtrack_flow\[1\]_reg/SCE backtrack.backtrack_flow\[8\]_reg/SCE backtrack.backtrack_flow\[9\]_reg/SCE ...
load_slew11076,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11075,backtrack.backtrack_bottom\[0\]_reg/SCE backtrack.backtrack_bottom\[3\]_reg/SCE backtrack.backtrack_bottom\[4\]_reg/SCE ...
load_slew11083,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11082,objacc.disparity_magnitude\[0\]_reg/SCE objacc.disparity_magnitude\[11\]_reg/SCE objacc.disparity_magnitude\[13\]_reg/SCE ...
load_slew11085,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11084,axis_out.object_storage\[0\]\[45\]_reg/SCE axis_out.object_storage\[0\]\[47\]_reg/SCE axis_out.object_storage\[1\]\[49\]_reg/SCE ...
load_slew11086,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11085,axis_out.stixel_storage\[12\]\[42\]_reg/SCE axis_out.stixel_storage\[12\]\[44\]_reg/SCE axis_out.stixel_storage\[12\]\[47\]_reg/SCE ...
load_slew11088,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11087,axis_out.m_axis_tdata\[43\]_reg/SCE axis_out.m_axis_tdata\[44\]_reg/SCE axis_out.m_axis_tdata\[46\]_reg/SCE ...
load_slew11090,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11089,axis_out.cell_7628/SCE axis_out.cell_7629/SCE axis_out.cell_7630/SCE ...
load_slew11092,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11091,axis_out.m_axis_tdata\[47\]_reg/SCE axis_out.m_axis_tdata\[49\]_reg/SCE axis_out.m_axis_tdata\[50\]_reg/SCE ...
load_slew11099,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11098,merge.cmd_slot\[2\]_reg/SCE merge.cmd_slot\[6\]_reg/SCE merge.cmd_slot\[7\]_reg/SCE ...
load_slew11100,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11099,axis_out.frame_aborted_event_reg/SCE merge.aborted_reg/SCE merge.cmd_trailer\[48\]_reg/SCE ...
load_slew11101,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11100,merge.in_use\[112\]_reg/SCE merge.in_use\[113\]_reg/SCE merge.in_use\[114\]_reg/SCE ...
load_slew11103,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11102,axis_out.stixel_head\[12\]_reg/SCE axis_out.stixel_head\[14\]_reg/SCE axis_out.stixel_head\[15\]_reg/SCE ...
load_slew11104,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11103,axis_out.stixel_storage\[0\]\[19\]_reg/SCE axis_out.stixel_storage\[11\]\[19\]_reg/SCE axis_out.stixel_storage\[11\]\[20\]_reg/SCE ...
load_slew11105,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11104,axis_out.stixel_storage\[0\]\[0\]_reg/SCE axis_out.stixel_storage\[0\]\[64\]_reg/SCE axis_out.stixel_storage\[0\]\[6\]_reg/SCE ...
load_slew11106,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11105,axis_out.stixel_storage\[0\]\[2\]_reg/SCE axis_out.stixel_storage\[0\]\[4\]_reg/SCE axis_out.stixel_storage\[0\]\[57\]_reg/SCE ...
load_slew11108,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11107,axis_out.stixel_storage\[10\]\[61\]_reg/SCE axis_out.stixel_storage\[11\]\[61\]_reg/SCE axis_out.stixel_storage\[8\]\[61\]_reg/SCE ...
load_slew11111,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11110,merge.current_count\[7\]_reg/SCE merge.current_count\[8\]_reg/SCE merge.entry_index\[0\]_reg/SCE ...
load_slew11112,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11111,merge.command_item\[10\]_reg/SCE merge.command_item\[11\]_reg/SCE merge.command_item\[18\]_reg/SCE ...
load_slew11117,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11116,axis_in.frame_confidence_min\[3\]_reg/SCE axis_in.frame_confidence_min\[5\]_reg/SCE axis_in.frame_confidence_min\[6\]_reg/SCE ...
load_slew11119,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11118,axis_in.discard_count\[13\]_reg/SCE axis_in.discard_count\[16\]_reg/SCE axis_in.discard_count\[17\]_reg/SCE ...
load_slew11120,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11119,axis_in.frame_flow_tol\[10\]_reg/SCE axis_in.frame_flow_tol\[1\]_reg/SCE axis_in.frame_flow_tol\[2\]_reg/SCE ...
load_slew11123,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11122,dp_best.add_total\[42\]_reg/SCE dp_best.add_total\[43\]_reg/SCE dp_best.add_total\[44\]_reg/SCE ...
load_slew11127,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11126,dp_best.lane\[2\].lane.delta_sq\[0\]\[13\]_reg/SCE dp_best.lane\[2\].lane.delta_sq\[1\]\[13\]_reg/SCE dp_best.lane\[2\].lane.delta_sq\[1\]\[14\]_reg/SCE ...
max_cap11072,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11071,dp_best.entry\[10\].value\[6\]_reg/SCE dp_best.entry\[11\].value\[6\]_reg/SCE dp_best.entry\[14\].value\[2\]_reg/SCE ...
max_cap11107,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11106,merge.touched\[101\]_reg/SCE merge.touched\[102\]_reg/SCE merge.touched\[103\]_reg/SCE ...
merge.cell_1054,resized,sky130_fd_sc_hd__nor2_1,sky130_fd_sc_hd__nor2_2,2.76,_50601_,
merge.cell_1839,resized,sky130_fd_sc_hd__a21oi_2,sky130_fd_sc_hd__a21oi_4,1.84,_51131_,
merge.cell_2965,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,0.92,_51947_,
merge.cell_4199,resized,sky130_fd_sc_hd__inv_4,sky130_fd_sc_hd__clkinv_4,0.00,_52863_,
merge.cell_4445,resized,sky130_fd_sc_hd__a22oi_1,sky130_fd_sc_hd__a22oi_2,2.72,_53034_,
merge.cell_6156,resized,sky130_fd_sc_hd__nor4_1,sky130_fd_sc_hd__nor4_2,0.92,_54423_,
merge.cell_6376,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,2.76,_54621_,
merge.parent_high.read_data\[0\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,merge.parent_high.read_data\[0\],merge.parent_link\[1\]_reg/SCD
merge.parent_link\[3\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,merge.parent_link\[3\],merge.parent_link\[5\]_reg/SCD
merge.parent_link\[6\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,merge.parent_link\[6\],merge.parent_link\[3\]_reg/SCD
merge.stixel_record\[36\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,stixel_record\[36\],objacc.object_record\[53\]_reg/SCD
objacc.cell_1867,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,2.76,_57378_,
objacc.cell_1972,resized,sky130_fd_sc_hd__inv_4,sky130_fd_sc_hd__clkinv_4,0.00,_57464_,
objacc.cell_3833,resized,sky130_fd_sc_hd__a31oi_1,sky130_fd_sc_hd__a31oi_2,2.30,_59315_,
objacc.cell_5040,resized,sky130_fd_sc_hd__nand3_2,sky130_fd_sc_hd__nand3_4,7.74,_60520_,
objacc.cell_5138,resized,sky130_fd_sc_hd__a21oi_2,sky130_fd_sc_hd__a21oi_4,0.00,_60613_,
objacc.cell_5808,resized,sky130_fd_sc_hd__nand3_2,sky130_fd_sc_hd__nand3_4,5.44,_61147_,
objacc.cell_688,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,5.44,_56341_,
objacc.object_record\[15\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.46,object_record\[15\],axis_out.object_storage\[6\]\[27\]_reg/SCD
output143,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.92,m_axis_tdata[47],m_axis_tdata[47]
output174,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,s_axil_rdata[11],s_axil_rdata[11]
output197,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,s_axil_rdata[3],s_axil_rdata[3]
output199,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,2.30,s_axil_rdata[5],s_axil_rdata[5]
place10104,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net10104,
place10125,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10125,
place10130,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,net10130,
place10131,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10131,
place10149,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10149,
place10182,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10182,
place10280,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,2.72,net10280,
place10452,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net10452,
place10454,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net10454,
place7549,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net7549,
place7550,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,1.38,net7550,
place8168,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net8168,
place8458,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net8458,
place8828,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net8828,
place8830,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,5.44,net8830,
place8831,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,3.18,net8831,
place8832,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,5.52,net8832,
place8835,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,1.38,net8835,
place8871,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net8871,
place8898,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,1.38,net8898,
place8958,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.46,net8958,
place9039,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9039,
place9056,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9056,
place9117,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9117,
place9133,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9133,
place9355,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.46,net9355,
place9373,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,2.72,net9373,
place9374,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,2.72,net9374,
place9379,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9379,
place9561,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,2.72,net9561,
place9592,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9592,
place9598,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net9598,
place9698,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,2.72,net9698,
place9701,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9701,
place9779,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9779,prefix.memory_write_data\[20\]_reg/D
place9804,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,1.38,net9804,
place9851,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,6.82,net9851,
regs.cell_25,resized,sky130_fd_sc_hd__nor2_2,sky130_fd_sc_hd__nor2_4,0.00,_65830_,
regs.cell_399,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,1.38,_65151_,
regs.s_axil_rdata\[7\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,net201,regs.cfg_penalty_object\[12\]_reg/SCD
wire11017,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11016,axis_in.beat_data\[31\]_reg/SCE axis_in.cell_data\[12\]_reg/SCE axis_in.cell_data\[15\]_reg/SCE ...
wire11018,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11017,prefix.memory_write_data\[6\]_reg/SCE prefix.sum_gr\[5\]_reg/SCE prefix.sum_sk\[0\]_reg/SCE ...
wire11022,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11021,window.entry_sq\[0\]\[12\]_reg/SCE window.entry_sq\[0\]\[44\]_reg/SCE window.entry_sq\[0\]\[54\]_reg/SCE ...
wire11023,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11022,dp_best.lane\[0\].lane.delta_sq\[0\]\[25\]_reg/SCE dp_best.lane\[0\].lane.delta_sq\[0\]\[28\]_reg/SCE dp_best.lane\[0\].lane.delta_sq\[1\]\[25\]_reg/SCE ...
wire11026,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11025,prefix.disparity\[0\]\[26\]_reg/SCE prefix.disparity\[0\]\[27\]_reg/SCE prefix.disparity\[0\]\[28\]_reg/SCE ...
wire11027,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11026,window.entry_sd\[10\]\[24\]_reg/SCE window.entry_sd\[12\]\[4\]_reg/SCE window.entry_sd\[3\]\[4\]_reg/SCE ...
wire11030,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11029,window.entry_sq\[0\]\[14\]_reg/SCE window.entry_sq\[0\]\[50\]_reg/SCE window.entry_sq\[0\]\[52\]_reg/SCE ...
wire11031,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11030,window.entry_sd\[0\]\[33\]_reg/SCE window.entry_sd\[0\]\[34\]_reg/SCE window.entry_sd\[10\]\[26\]_reg/SCE ...
wire11033,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11032,dp_best.lane\[0\].lane.delta_sd\[0\]\[2\]_reg/SCE dp_best.lane\[0\].lane.delta_sd\[0\]\[3\]_reg/SCE dp_best.lane\[0\].lane.delta_sd\[0\]\[4\]_reg/SCE ...
wire11041,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11040,dp_best.lane\[0\].lane.delta_sq\[2\]\[4\]_reg/SCE dp_best.lane\[0\].lane.delta_sq\[3\]\[4\]_reg/SCE dp_best.lane\[0\].lane.object_low\[2\]_reg/SCE ...
wire11044,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11043,dp_best.entry\[18\].value\[26\]_reg/SCE dp_best.entry\[19\].value\[26\]_reg/SCE dp_best.entry\[20\].value\[26\]_reg/SCE ...
wire11060,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11059,dp_best.cost_length\[1\]_reg/SCE dp_best.cost_length\[2\]_reg/SCE dp_best.lane\[0\].lane.delta_gr\[15\]_reg/SCE ...
wire11061,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11060,backtrack.bank_read_address\[0\]_reg/SCE backtrack.bank_read_address\[2\]_reg/SCE backtrack.bank_read_address\[3\]_reg/SCE ...
wire11063,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11062,dp_best.add_valid\[1\]_reg/SCE dp_best.cost_index\[4\]_reg/SCE dp_best.lane\[0\].lane.cost_valid_reg/SCE ...
wire11064,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11063,dp_best.cost_length\[0\]_reg/SCE dp_best.lane\[0\].lane.tag_length\[3\]\[4\]_reg/SCE dp_best.lane\[0\].lane.tag_length\[5\]\[0\]_reg/SCE ...
wire11071,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11070,dp_best.entry\[0\].value\[20\]_reg/SCE dp_best.entry\[0\].value\[5\]_reg/SCE dp_best.entry\[10\].value\[10\]_reg/SCE ...
wire11078,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11077,axis_out.stixel_head\[18\]_reg/SCE axis_out.stixel_head\[63\]_reg/SCE axis_out.stixel_storage\[0\]\[25\]_reg/SCE ...
wire11082,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11081,merge.cmd_trailer\[30\]_reg/SCE merge.object_count\[10\]_reg/SCE objacc.disparity_negative_reg/SCE ...
wire11084,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11083,merge.cmd_depth\[5\]_reg/SCE merge.cmd_depth\[6\]_reg/SCE merge.cmd_flow\[9\]_reg/SCE ...
wire11087,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,8.16,net11086,axis_out.stixel_head\[52\]_reg/SCE axis_out.stixel_storage\[0\]\[43\]_reg/SCE axis_out.stixel_storage\[1\]\[43\]_reg/SCE
wire11089,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,8.16,net11088,axis_out.object_storage\[2\]\[30\]_reg/SCE axis_out.object_storage\[2\]\[34\]_reg/SCE axis_out.object_storage\[3\]\[34\]_reg/SCE ...
wire11091,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11090,axis_out.m_axis_tdata\[37\]_reg/SCE axis_out.m_axis_tdata\[38\]_reg/SCE axis_out.m_axis_tdata\[39\]_reg/SCE ...
wire11102,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11101,merge.free_slot\[5\]_reg/SCE merge.free_slot\[6\]_reg/SCE merge.free_slot\[7\]_reg/SCE ...
wire11109,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11108,merge.find_label\[1\]_reg/SCE merge.found_slot\[0\]_reg/SCE merge.found_slot\[1\]_reg/SCE ...
wire11116,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11115,axis_in.frame_number\[10\]_reg/SCE axis_in.frame_number\[5\]_reg/SCE axis_in.frame_number\[9\]_reg/SCE ...
wire11118,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11117,axis_in.discard_count\[0\]_reg/SCE axis_in.discard_count\[10\]_reg/SCE axis_in.discard_count\[12\]_reg/SCE ...
wire11131,resized,sky130_fd_sc_hd__buf_16,sky130_fd_sc_hd__clkbuf_16,0.00,net11130,dp_best.lane\[1\].lane.delta_sd\[1\]\[4\]_reg/SCE dp_best.lane\[1\].lane.delta_sd\[2\]\[4\]_reg/SCE dp_best.lane\[1\].lane.mean\[1\]_reg/SCE ...
