# Written by flow/eco_changes.py from build/stx/final.odb and build/stx/eco/eco.odb.
instance,action,cell_before,cell_after,moved_um,net,endpoints
ANTENNA_3615,added,,sky130_fd_sc_hd__diode_2,,net10231,
ANTENNA_3616,added,,sky130_fd_sc_hd__diode_2,,net10231,
ANTENNA_3617,added,,sky130_fd_sc_hd__diode_2,,net10231,
ANTENNA_3618,added,,sky130_fd_sc_hd__diode_2,,net10231,
ANTENNA_3619,added,,sky130_fd_sc_hd__diode_2,,net12056,
hold12050,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net12049,dp_best.entry\[21\].value\[28\]_reg/SCD
hold12051,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net12050,
hold12052,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net12051,dp_best.lane\[1\].lane.delta_sq\[1\]\[5\]_reg/SCD
hold12053,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net12052,dp_best.entry\[10\].value\[5\]_reg/SCD
hold12054,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net12053,dp_best.entry\[11\].value\[14\]_reg/SCD
hold12055,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net12054,dp_best.lane\[1\].lane.delta_sq\[0\]\[12\]_reg/SCD
hold12056,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net12055,axis_in.frame_penalty_ground\[10\]_reg/SCD
load_slew12058,added,,sky130_fd_sc_hd__buf_16,,net12057,
load_slew12061,added,,sky130_fd_sc_hd__buf_16,,net12060,
load_slew12062,added,,sky130_fd_sc_hd__buf_16,,net12061,
load_slew12064,added,,sky130_fd_sc_hd__buf_16,,net12063,
load_slew12066,added,,sky130_fd_sc_hd__buf_16,,net12065,
wire12057,added,,sky130_fd_sc_hd__clkbuf_4,,net12056,
wire12059,added,,sky130_fd_sc_hd__buf_12,,net12058,
wire12060,added,,sky130_fd_sc_hd__buf_16,,net12059,
wire12063,added,,sky130_fd_sc_hd__buf_12,,net12062,merge.list\[0\].sram.macro/din0[19]
wire12065,added,,sky130_fd_sc_hd__buf_12,,net12064,prefix.profile.macro/din0[26]
wire12067,added,,sky130_fd_sc_hd__buf_12,,net12066,
axis_in.frame_number\[9\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.00,frame_number\[9\],axis_in.frames_started\[4\]_reg/SCD
axis_in.frame_penalty_object\[11\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.00,frame_penalty_object\[11\],axis_in.next_height_tol\[3\]_reg/SCD
axis_in.frame_penalty_sky\[13\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.00,frame_penalty_sky\[13\],axis_in.frame_number\[10\]_reg/SCD
axis_out.cell_2520,resized,sky130_fd_sc_hd__o21ai_1,sky130_fd_sc_hd__o21ai_2,0.00,_06102_,
axis_out.cell_3639,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,2.76,_07150_,
axis_out.stixel_head\[32\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,axis_out.stixel_head\[32\],axis_out.stixel_storage\[1\]\[24\]_reg/SCD
backtrack.cell_1943,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,2.76,_11809_,
backtrack.cell_2234,resized,sky130_fd_sc_hd__clkinv_2,sky130_fd_sc_hd__inv_4,0.00,_12094_,
backtrack.cell_9178,resized,sky130_fd_sc_hd__o32ai_2,sky130_fd_sc_hd__o32ai_4,0.00,_09435_,backtrack.entry_recip\[15\]_reg/D
dp_best.add_total\[74\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,dp_best.add_total\[74\],dp_best.add_total\[75\]_reg/SCD
dp_best.cell_12906,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,0.00,_18685_,dp_best.lane\[0\].lane.mean_low\[16\]_reg/D
dp_best.cell_17061,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,0.00,_31179_,
dp_best.cell_18487,resized,sky130_fd_sc_hd__o21ai_0,sky130_fd_sc_hd__o21ai_1,0.00,_32587_,
dp_best.cell_24061,resized,sky130_fd_sc_hd__o21ai_0,sky130_fd_sc_hd__o21ai_1,0.00,_19670_,dp_best.cost_value\[5\]_reg/D
dp_best.cell_8425,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,0.00,_22789_,
dp_best.lane\[1\].lane.delta_sq\[1\]\[28\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.46,dp_best.lane\[1\].lane.delta_sq\[1\]\[28\],dp_best.lane\[1\].lane.delta_sq\[2\]\[28\]_reg/D dp_best.lane\[2\].lane.delta_sq\[0\]\[1\]_reg/SCD
dp_best.token_depth_tol\[2\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.00,token_depth_tol\[2\],dp_best.token_spare\[43\]_reg/SCD
dp_best.token_depth_tol\[3\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.00,token_depth_tol\[3\],dp_best.token_spare\[23\]_reg/SCD
dp_best.token_depth_tol\[7\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.00,token_depth_tol\[7\],dp_best.token_depth_tol\[8\]_reg/SCD
dp_best.token_frame\[11\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,token_frame\[11\],dp_best.entry\[9\].value\[25\]_reg/SCD
dp_best.token_frame\[8\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,token_frame\[8\],dp_best.token_spare\[40\]_reg/SCD
merge.cell_3909,resized,sky130_fd_sc_hd__nor4_2,sky130_fd_sc_hd__nor4_4,0.00,_52603_,
merge.cell_4038,resized,sky130_fd_sc_hd__nand2_2,sky130_fd_sc_hd__nand2_4,3.18,_52701_,
merge.cell_601,resized,sky130_fd_sc_hd__o211ai_1,sky130_fd_sc_hd__o211ai_2,0.00,_50080_,
merge.cmd_op\[2\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.46,cmd_op\[2\],merge.command_queue\[2\]\[35\]_reg/SCD
merge.column_count\[0\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.00,merge.column_count\[0\],merge.in_use\[206\]_reg/SCD
merge.list\[0\].sram.read_data\[21\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,merge.list\[0\].sram.read_data\[21\],merge.list\[0\].sram.read_data\[7\]_reg/SCD
merge.stixel_record\[31\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,stixel_record\[31\],merge.cmd_flow\[4\]_reg/SCD
objacc.cell_5871,resized,sky130_fd_sc_hd__xor2_2,sky130_fd_sc_hd__xor2_4,4.14,_61107_,
objacc.cell_655,resized,sky130_fd_sc_hd__xor2_2,sky130_fd_sc_hd__xor2_4,5.44,_56226_,
objacc.cell_659,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,4.60,_56229_,
objacc.disparity_magnitude\[11\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,objacc.disparity_magnitude\[11\],objacc.disparity_magnitude\[6\]_reg/SCD
output177,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,s_axil_rdata[14],s_axil_rdata[14]
output183,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,s_axil_rdata[1],s_axil_rdata[1]
output203,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,s_axil_rdata[9],s_axil_rdata[9]
place10170,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10170,prefix.memory_write_data\[5\]_reg/D
place10191,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,1.38,net10191,prefix.memory_write_data\[16\]_reg/D
place10211,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net10211,
place10223,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10223,
place10231,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10231,
place10239,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10239,
place10240,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10240,
place10258,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.46,net10258,
place10259,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10259,
place10317,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10317,
place10500,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net10500,
place10508,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net10508,
place10522,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,net10522,
place10527,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10527,
place10535,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10535,
place10567,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10567,
place10696,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10696,
place10815,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net10815,
place10835,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.92,net10835,
place7848,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net7848,
place8485,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,net8485,
place8496,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net8496,
place9150,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,1.38,net9150,
place9159,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9159,
place9169,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net9169,
place9242,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net9242,
place9294,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9294,
place9303,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,2.72,net9303,
place9319,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net9319,
place9343,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9343,
place9391,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,2.72,net9391,
place9532,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net9532,
place9623,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9623,
place9635,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9635,
place9638,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,2.72,net9638,
place9642,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net9642,
place9716,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net9716,
place9748,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net9748,
place9896,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9896,dp_best.lane\[1\].lane.delta_sd\[1\]\[11\]_reg/D
place9960,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net9960,
regs.cell_624,resized,sky130_fd_sc_hd__nor2_1,sky130_fd_sc_hd__nor2_2,0.92,_65263_,
regs.cell_872,resized,sky130_fd_sc_hd__nand2_2,sky130_fd_sc_hd__nand2_4,0.92,_65465_,
window.select_bottom_gr\[3\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,select_bottom_gr\[3\],window.entry_sk\[21\]\[6\]_reg/SCD
