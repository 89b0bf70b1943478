# Written by flow/eco_changes.py from build/stx/final.odb and build/stx/eco/eco.odb.
instance,action,cell_before,cell_after,moved_um,net,endpoints
ANTENNA_3707,added,,sky130_fd_sc_hd__diode_2,,_53368_,
ANTENNA_3708,added,,sky130_fd_sc_hd__diode_2,,_55981_,
ANTENNA_3709,added,,sky130_fd_sc_hd__diode_2,,regs.write_data\[16\],regs.write_data\[17\]_reg/SCD
ANTENNA_3710,added,,sky130_fd_sc_hd__diode_2,,rst_ctrl_n,rst_ctrl_n
ANTENNA_3711,added,,sky130_fd_sc_hd__diode_2,,net12180,
ANTENNA_3712,added,,sky130_fd_sc_hd__diode_2,,net12180,
ANTENNA_3713,added,,sky130_fd_sc_hd__diode_2,,net12180,
ANTENNA_3714,added,,sky130_fd_sc_hd__diode_2,,net12180,
hold12168,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net12167,
hold12169,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net12168,dp_best.entry\[15\].value\[12\]_reg/SCD
hold12170,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net12169,dp_best.entry\[15\].value\[23\]_reg/SCD
hold12171,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net12170,dp_best.entry\[15\].value\[15\]_reg/SCD
load_slew12173,added,,sky130_fd_sc_hd__buf_16,,net12172,
load_slew12174,added,,sky130_fd_sc_hd__buf_12,,net12173,
load_slew12182,added,,sky130_fd_sc_hd__buf_16,,net12181,
wire12172,added,,sky130_fd_sc_hd__clkbuf_4,,net12171,
wire12175,added,,sky130_fd_sc_hd__buf_12,,net12174,
wire12176,added,,sky130_fd_sc_hd__buf_6,,net12175,
wire12177,added,,sky130_fd_sc_hd__buf_16,,net12176,
wire12178,added,,sky130_fd_sc_hd__buf_12,,net12177,
wire12179,added,,sky130_fd_sc_hd__buf_16,,net12178,
wire12180,added,,sky130_fd_sc_hd__buf_12,,net12179,
wire12181,added,,sky130_fd_sc_hd__buf_12,,net12180,
wire12183,added,,sky130_fd_sc_hd__buf_12,,net12182,
axis_in.frame_depth_tol\[11\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,frame_depth_tol\[11\],axis_in.next_penalty_ground\[7\]_reg/SCD
axis_in.frame_number\[10\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,5.44,frame_number\[10\],axis_in.next_number\[2\]_reg/SCD
axis_in.frame_number\[6\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,frame_number\[6\],axis_in.next_number\[4\]_reg/SCD
axis_in.frame_number\[7\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,frame_number\[7\],axis_in.next_depth_tol\[11\]_reg/SCD
axis_in.frame_penalty_sky\[13\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.00,frame_penalty_sky\[13\],axis_in.frame_penalty_sky\[0\]_reg/SCD
axis_out.cell_1119,resized,sky130_fd_sc_hd__a22oi_2,sky130_fd_sc_hd__a22oi_4,0.00,_04348_,
axis_out.cell_3188,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,0.92,_06270_,
backtrack.backtrack_column\[6\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.00,backtrack_column\[6\],backtrack.queue\[1\]\[5\]_reg/SCD
dp_best.cell_12830,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,2.72,_26562_,
dp_best.cell_1448,resized,sky130_fd_sc_hd__a32o_1,sky130_fd_sc_hd__a32o_2,0.00,_43782_,
dp_best.cell_17754,resized,sky130_fd_sc_hd__o22ai_1,sky130_fd_sc_hd__o22ai_2,1.38,_31294_,
dp_best.cell_18212,resized,sky130_fd_sc_hd__o21ai_0,sky130_fd_sc_hd__o21ai_1,0.00,_31747_,
dp_best.cell_23430,resized,sky130_fd_sc_hd__nor2_1,sky130_fd_sc_hd__nor2_2,3.18,_36565_,
dp_best.cell_24029,resized,sky130_fd_sc_hd__a21boi_0,sky130_fd_sc_hd__a21boi_1,0.00,_37164_,
dp_best.cell_24076,resized,sky130_fd_sc_hd__o22ai_1,sky130_fd_sc_hd__o22ai_2,0.00,_37211_,
dp_best.cell_2408,resized,sky130_fd_sc_hd__a32o_1,sky130_fd_sc_hd__a32o_2,0.00,_44713_,
dp_best.cell_24876,resized,sky130_fd_sc_hd__o22ai_2,sky130_fd_sc_hd__o22ai_4,2.72,_37938_,
dp_best.cell_24967,resized,sky130_fd_sc_hd__a22oi_2,sky130_fd_sc_hd__a22oi_4,6.82,_38021_,
dp_best.cell_2732,resized,sky130_fd_sc_hd__o21ai_1,sky130_fd_sc_hd__o21ai_2,0.00,_45037_,
dp_best.cell_4898,resized,sky130_fd_sc_hd__a31o_1,sky130_fd_sc_hd__a31o_2,0.00,_47144_,
dp_best.cell_5010,resized,sky130_fd_sc_hd__nor2_2,sky130_fd_sc_hd__nor2_4,0.00,_47255_,
dp_best.cell_5253,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,0.46,_19157_,
dp_best.cell_5340,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,0.00,_18229_,dp_best.lane\[2\].lane.delta_sd\[0\]\[3\]_reg/D
dp_best.cost_index\[6\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.00,dp_best.cost_index\[6\],dp_best.entry\[18\].value\[21\]_reg/SCD
dp_best.lane\[2\].lane.delta_sq\[1\]\[16\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,dp_best.lane\[2\].lane.delta_sq\[1\]\[16\],dp_best.lane\[2\].lane.delta_sq\[1\]\[7\]_reg/SCD dp_best.lane\[2\].lane.delta_sq\[2\]\[16\]_reg/D
merge.cell_1827,resized,sky130_fd_sc_hd__nor2_2,sky130_fd_sc_hd__nor2_4,0.00,_50561_,
merge.cell_3523,resized,sky130_fd_sc_hd__a22oi_1,sky130_fd_sc_hd__a22oi_2,0.00,_51833_,
merge.cell_4499,resized,sky130_fd_sc_hd__o21ai_1,sky130_fd_sc_hd__o21ai_2,0.00,_52531_,
merge.cell_564,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,2.72,_49572_,
merge.cell_5660,resized,sky130_fd_sc_hd__a32oi_2,sky130_fd_sc_hd__a32oi_4,11.38,_53368_,
merge.cell_791,resized,sky130_fd_sc_hd__a221oi_1,sky130_fd_sc_hd__a221oi_2,7.36,_49797_,
merge.cmd_bottom\[5\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,cmd_bottom\[5\],merge.command_queue\[2\]\[22\]_reg/SCD
objacc.cell_1084,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,2.72,_56148_,
objacc.cell_1250,resized,sky130_fd_sc_hd__a22oi_1,sky130_fd_sc_hd__a22oi_2,0.00,_56298_,
objacc.cell_1702,resized,sky130_fd_sc_hd__o22ai_2,sky130_fd_sc_hd__o22ai_4,6.86,_56689_,
objacc.cell_3192,resized,sky130_fd_sc_hd__o21ai_1,sky130_fd_sc_hd__o21ai_2,0.46,_58120_,
objacc.cell_695,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,0.00,_55785_,
objacc.cell_877,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,2.76,_55957_,
objacc.cell_907,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,2.72,_55981_,
objacc.disparity_quotient\[10\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,objacc.disparity_quotient\[10\],objacc.operand_weight\[6\]_reg/SCD
objacc.disparity_quotient\[15\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,16.32,objacc.disparity_quotient\[15\],objacc.disparity_quotient\[14\]_reg/SCD
objacc.disparity_quotient\[16\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.46,objacc.disparity_quotient\[16\],objacc.disparity_quotient\[15\]_reg/SCD
output130,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,m_axis_tdata[35],m_axis_tdata[35]
output173,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,s_axil_rdata[10],s_axil_rdata[10]
output174,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,s_axil_rdata[11],s_axil_rdata[11]
output175,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,s_axil_rdata[12],s_axil_rdata[12]
output177,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,s_axil_rdata[14],s_axil_rdata[14]
output202,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,s_axil_rdata[8],s_axil_rdata[8]
place10128,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10128,
place10176,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10176,prefix.memory_write_data\[13\]_reg/D
place10193,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net10193,
place10195,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,1.38,net10195,
place10198,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net10198,
place10210,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net10210,
place10239,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net10239,
place10309,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10309,
place10471,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net10471,
place10479,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10479,
place10481,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10481,
place10484,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10484,
place7874,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,net7874,
place8773,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,1.38,net8773,
place8982,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,2.76,net8982,
place9077,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.46,net9077,
place9084,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,5.52,net9084,
place9156,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net9156,
place9169,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9169,
place9591,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9591,
place9959,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,net9959,
prefix.prof_read_data\[14\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,prof_read_data\[14\],prefix.stage_valid\[0\]_reg/SCD
regs.cell_443,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,0.46,_64486_,
regs.cell_779,resized,sky130_fd_sc_hd__o21ai_1,sky130_fd_sc_hd__o21ai_2,5.44,_64805_,
regs.write_data\[16\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.92,regs.write_data\[16\],regs.write_data\[17\]_reg/SCD
regs.write_data\[8\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.00,regs.write_data\[8\],regs.write_data_held_reg/SCD
