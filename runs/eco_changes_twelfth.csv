# Written by flow/eco_changes.py from build/stx/final.odb and build/stx/eco/eco.odb.
instance,action,cell_before,cell_after,moved_um,net,endpoints
ANTENNA_3774,added,,sky130_fd_sc_hd__diode_2,,net11944,
ANTENNA_3775,added,,sky130_fd_sc_hd__diode_2,,net11944,
ANTENNA_3776,added,,sky130_fd_sc_hd__diode_2,,net10906,window.select_top_sq\[19\]_reg/D window.select_top_sq\[51\]_reg/D window.select_top_sq\[83\]_reg/D
load_slew13856,added,,sky130_fd_sc_hd__buf_16,,net13855,
load_slew13864,added,,sky130_fd_sc_hd__buf_16,,net13863,
wire13855,added,,sky130_fd_sc_hd__buf_4,,net13854,
wire13857,added,,sky130_fd_sc_hd__buf_12,,net13856,prefix.memory_address\[1\]_reg/D
wire13858,added,,sky130_fd_sc_hd__clkbuf_8,,net13857,merge.list\[0\].sram.macro/din0[8]
wire13859,added,,sky130_fd_sc_hd__buf_12,,net13858,
wire13860,added,,sky130_fd_sc_hd__clkbuf_8,,net13859,objacc.table_low.macro/web0
wire13861,added,,sky130_fd_sc_hd__buf_16,,net13860,
wire13862,added,,sky130_fd_sc_hd__buf_16,,net13861,
wire13863,added,,sky130_fd_sc_hd__clkbuf_8,,net13862,
wire13865,added,,sky130_fd_sc_hd__buf_12,,net13864,
wire13866,added,,sky130_fd_sc_hd__buf_12,,net13865,
axis_in.cell_1277,resized,sky130_fd_sc_hd__nor2_1,sky130_fd_sc_hd__nor2_2,6.86,_00353_,
axis_in.cell_793,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,0.00,_00821_,
axis_out.cell_1201,resized,sky130_fd_sc_hd__a31oi_1,sky130_fd_sc_hd__a31oi_2,0.00,_04404_,
axis_out.cell_1205,resized,sky130_fd_sc_hd__inv_1,sky130_fd_sc_hd__inv_2,0.00,_04407_,
axis_out.cell_1232,resized,sky130_fd_sc_hd__inv_1,sky130_fd_sc_hd__inv_2,0.00,_04433_,
axis_out.cell_1392,resized,sky130_fd_sc_hd__nand3_1,sky130_fd_sc_hd__nand3_2,1.84,_04588_,
axis_out.cell_1525,resized,sky130_fd_sc_hd__inv_1,sky130_fd_sc_hd__inv_2,0.00,_04715_,
axis_out.cell_1800,resized,sky130_fd_sc_hd__a31oi_2,sky130_fd_sc_hd__a31oi_4,2.72,_04980_,
axis_out.cell_3202,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,0.00,_06259_,
axis_out.cell_688,resized,sky130_fd_sc_hd__a31oi_2,sky130_fd_sc_hd__a31oi_4,0.00,_03910_,
axis_out.cell_6921,resized,sky130_fd_sc_hd__o21ai_1,sky130_fd_sc_hd__o21ai_2,4.60,_03240_,
dp_best.cell_16736,resized,sky130_fd_sc_hd__o22ai_1,sky130_fd_sc_hd__o22ai_2,2.30,_30242_,
dp_best.cell_19458,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,1.38,_32862_,
dp_best.cell_2235,resized,sky130_fd_sc_hd__a32o_1,sky130_fd_sc_hd__a32o_2,0.00,_44321_,
dp_best.cell_25422,resized,sky130_fd_sc_hd__o21ai_0,sky130_fd_sc_hd__o21ai_1,0.00,_38468_,
dp_best.cell_29524,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,0.00,_17789_,dp_best.lane\[1\].lane.mean_low\[10\]_reg/D
dp_best.cell_5205,resized,sky130_fd_sc_hd__a31o_1,sky130_fd_sc_hd__a31o_2,0.00,_47205_,
dp_best.cell_7997,resized,sky130_fd_sc_hd__o22ai_1,sky130_fd_sc_hd__o22ai_2,1.38,_21741_,
dp_best.cost_value\[31\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,dp_best.cost_value\[31\],dp_best.cost_value\[35\]_reg/SCD
dp_best.lane\[0\].lane.reciprocal\[13\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,9.54,dp_best.lane\[0\].lane.reciprocal\[13\],dp_best.lane\[0\].lane.reciprocal\[6\]_reg/SCD
dp_best.token_column\[8\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.00,token_column\[8\],dp_best.entry\[9\].value\[1\]_reg/SCD
dp_best.token_frame\[10\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,token_frame\[10\],axis_in.frame_number\[1\]_reg/SCD
dp_best.token_frame\[5\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,token_frame\[5\],axis_in.frame_penalty_ground\[6\]_reg/SCD
merge.cell_102,resized,sky130_fd_sc_hd__o21ai_1,sky130_fd_sc_hd__o21ai_2,2.72,_48926_,
merge.cell_1040,resized,sky130_fd_sc_hd__inv_1,sky130_fd_sc_hd__inv_2,0.00,_49812_,
merge.cell_1876,resized,sky130_fd_sc_hd__a21oi_2,sky130_fd_sc_hd__a21oi_4,0.00,_50393_,
merge.cell_3215,resized,sky130_fd_sc_hd__inv_1,sky130_fd_sc_hd__inv_2,0.00,_51376_,
merge.cell_3937,resized,sky130_fd_sc_hd__inv_2,sky130_fd_sc_hd__inv_4,0.00,_51924_,
merge.cell_4084,resized,sky130_fd_sc_hd__inv_4,sky130_fd_sc_hd__clkinv_4,0.92,_52016_,
merge.cell_4641,resized,sky130_fd_sc_hd__o21ai_1,sky130_fd_sc_hd__o21ai_2,0.00,_52427_,
merge.cell_7035,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,0.00,_54502_,
merge.cmd_trailer\[48\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,cmd_trailer\[48\],merge.command_queue\[3\]\[52\]_reg/SCD
merge.cmd_trailer\[55\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,cmd_trailer\[55\],merge.cmd_trailer\[56\]_reg/SCD
merge.cmd_trailer\[57\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,cmd_trailer\[57\],merge.cmd_trailer\[50\]_reg/SCD
objacc.cell_4494,resized,sky130_fd_sc_hd__o21ai_1,sky130_fd_sc_hd__o21ai_2,1.38,_59197_,
objacc.cell_5114,resized,sky130_fd_sc_hd__a21oi_2,sky130_fd_sc_hd__a21oi_4,5.48,_59777_,
objacc.cell_5125,resized,sky130_fd_sc_hd__nand3_1,sky130_fd_sc_hd__nand3_2,1.84,_59786_,
objacc.cell_594,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,0.00,_55478_,
objacc.cell_610,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,5.94,_55494_,
objacc.cell_700,resized,sky130_fd_sc_hd__nor2_1,sky130_fd_sc_hd__nor2_2,0.00,_55572_,
objacc.cell_817,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,4.10,_55687_,
objacc.cell_820,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,7.74,_55690_,
objacc.cell_9,resized,sky130_fd_sc_hd__o21ai_0,sky130_fd_sc_hd__o21ai_1,0.00,_55016_,
objacc.disparity_magnitude\[10\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,objacc.disparity_magnitude\[10\],objacc.disparity_magnitude\[7\]_reg/SCD
objacc.flow_quotient\[18\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.46,objacc.flow_quotient\[18\],objacc.flow_quotient\[17\]_reg/SCD
objacc.flow_quotient\[21\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,7.28,objacc.flow_quotient\[21\],objacc.operand_weight\[5\]_reg/SCD
place10017,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10017,
place10218,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,5.52,net10218,
place10254,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,1.38,net10254,
place10623,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net10623,
place10805,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,net10805,
place11076,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net11076,
place11337,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,net11337,
place11390,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,2.72,net11390,
place11474,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,net11474,
place11601,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,3.68,net11601,prefix.memory_write_data\[25\]_reg/D
place11724,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11724,
place11743,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net11743,
place11812,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11812,
place11816,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11816,
place11818,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11818,
place11822,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11822,
place11824,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11824,
place11906,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.46,net11906,
place11909,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,2.72,net11909,
place11939,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.46,net11939,
place11942,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11942,
place11944,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11944,
place11952,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,net11952,
place12180,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net12180,
place12193,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net12193,
place12200,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,6.44,net12200,
place12211,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net12211,
place12219,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net12219,
place12224,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net12224,
place9116,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net9116,
place9130,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9130,
place9161,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,8.16,net9161,
place9739,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net9739,
place9760,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,3.68,net9760,
place9782,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net9782,
regs.cell_1255,resized,sky130_fd_sc_hd__nor2_1,sky130_fd_sc_hd__nor2_2,2.72,_64969_,
regs.cell_234,resized,sky130_fd_sc_hd__o21ai_2,sky130_fd_sc_hd__o21ai_4,4.60,_65193_,
regs.cell_503,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,1.38,_64372_,
regs.cell_938,resized,sky130_fd_sc_hd__nor2_2,sky130_fd_sc_hd__nor2_4,0.92,_64747_,
regs.prof_address\[4\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.92,prof_address\[4\],regs.write_data\[31\]_reg/SCD
