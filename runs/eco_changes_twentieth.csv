# Written by flow/eco_changes.py from build/stx/final.odb and build/stx/eco/eco.odb.
instance,action,cell_before,cell_after,moved_um,net,endpoints
ANTENNA_6492,added,,sky130_fd_sc_hd__diode_2,,_04433_,
ANTENNA_6493,added,,sky130_fd_sc_hd__diode_2,,_59786_,
ANTENNA_6494,added,,sky130_fd_sc_hd__diode_2,,_64664_,
ANTENNA_6495,added,,sky130_fd_sc_hd__diode_2,,net11070,
ANTENNA_6496,added,,sky130_fd_sc_hd__diode_2,,net11070,
ANTENNA_6497,added,,sky130_fd_sc_hd__diode_2,,net11070,
ANTENNA_6498,added,,sky130_fd_sc_hd__diode_2,,net11070,
ANTENNA_6499,added,,sky130_fd_sc_hd__diode_2,,net11070,
ANTENNA_6500,added,,sky130_fd_sc_hd__diode_2,,net11070,
ANTENNA_6501,added,,sky130_fd_sc_hd__diode_2,,net11070,
ANTENNA_6502,added,,sky130_fd_sc_hd__diode_2,,net11070,
ANTENNA_6503,added,,sky130_fd_sc_hd__diode_2,,net11111,
ANTENNA_6504,added,,sky130_fd_sc_hd__diode_2,,net11111,
ANTENNA_6505,added,,sky130_fd_sc_hd__diode_2,,net9786,
ANTENNA_6506,added,,sky130_fd_sc_hd__diode_2,,net9786,
ANTENNA_6507,added,,sky130_fd_sc_hd__diode_2,,net9786,
load_slew13870,added,,sky130_fd_sc_hd__buf_16,,net13869,
load_slew13871,added,,sky130_fd_sc_hd__buf_16,,net13870,
load_slew13873,added,,sky130_fd_sc_hd__buf_12,,net13872,
load_slew13874,added,,sky130_fd_sc_hd__buf_16,,net13873,
wire13872,added,,sky130_fd_sc_hd__buf_16,,net13871,
wire13875,added,,sky130_fd_sc_hd__buf_12,,net13874,
wire13876,added,,sky130_fd_sc_hd__buf_16,,net13875,
wire13877,added,,sky130_fd_sc_hd__buf_16,,net13876,
wire13878,added,,sky130_fd_sc_hd__buf_12,,net13877,
axis_out.cell_1201,resized,sky130_fd_sc_hd__a31oi_1,sky130_fd_sc_hd__a31oi_2,0.00,_04404_,
axis_out.cell_1205,resized,sky130_fd_sc_hd__inv_1,sky130_fd_sc_hd__inv_2,0.00,_04407_,
axis_out.cell_1232,resized,sky130_fd_sc_hd__inv_1,sky130_fd_sc_hd__inv_2,0.00,_04433_,
axis_out.cell_1392,resized,sky130_fd_sc_hd__nand3_1,sky130_fd_sc_hd__nand3_2,1.84,_04588_,
axis_out.cell_1521,resized,sky130_fd_sc_hd__nand3_1,sky130_fd_sc_hd__nand3_2,0.00,_04712_,
axis_out.cell_1525,resized,sky130_fd_sc_hd__inv_1,sky130_fd_sc_hd__inv_2,0.00,_04715_,
axis_out.cell_1648,resized,sky130_fd_sc_hd__nand3_1,sky130_fd_sc_hd__nand3_2,3.64,_04834_,
axis_out.cell_1800,resized,sky130_fd_sc_hd__a31oi_2,sky130_fd_sc_hd__a31oi_4,2.72,_04980_,
axis_out.cell_688,resized,sky130_fd_sc_hd__a31oi_2,sky130_fd_sc_hd__a31oi_4,0.00,_03910_,
axis_out.cell_6921,resized,sky130_fd_sc_hd__o21ai_1,sky130_fd_sc_hd__o21ai_2,4.60,_03240_,
backtrack.bank_read_enable_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.00,backtrack.bank_read_enable,backtrack.bank_read_address\[3\]_reg/SCD
backtrack.cell_4827,resized,sky130_fd_sc_hd__xnor2_1,sky130_fd_sc_hd__xnor2_2,2.72,_14004_,
dp_best.cell_12611,resized,sky130_fd_sc_hd__o22ai_1,sky130_fd_sc_hd__o22ai_2,0.00,_26233_,
dp_best.cell_16736,resized,sky130_fd_sc_hd__o22ai_1,sky130_fd_sc_hd__o22ai_2,2.30,_30242_,
dp_best.cell_19458,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,1.38,_32862_,
dp_best.cell_25422,resized,sky130_fd_sc_hd__o21ai_0,sky130_fd_sc_hd__o21ai_1,0.00,_38468_,
dp_best.cell_5205,resized,sky130_fd_sc_hd__a31o_1,sky130_fd_sc_hd__a31o_2,0.00,_47205_,
dp_best.cell_5695,resized,sky130_fd_sc_hd__o21ai_2,sky130_fd_sc_hd__o21ai_4,0.00,_19571_,
dp_best.cell_5767,resized,sky130_fd_sc_hd__a31o_1,sky130_fd_sc_hd__a31o_2,0.00,_19643_,
dp_best.cell_7997,resized,sky130_fd_sc_hd__o22ai_1,sky130_fd_sc_hd__o22ai_2,1.38,_21741_,
dp_best.cost_value\[0\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,3.18,dp_best.cost_value\[0\],dp_best.cost_value\[32\]_reg/SCD
dp_best.lane\[0\].lane.reciprocal\[13\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,9.54,dp_best.lane\[0\].lane.reciprocal\[13\],dp_best.lane\[0\].lane.reciprocal\[6\]_reg/SCD
dp_best.token_frame\[10\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,token_frame\[10\],axis_in.frame_number\[1\]_reg/SCD
dp_best.token_frame\[5\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,token_frame\[5\],axis_in.frame_penalty_ground\[6\]_reg/SCD
merge.cell_102,resized,sky130_fd_sc_hd__o21ai_1,sky130_fd_sc_hd__o21ai_2,2.72,_48926_,
merge.cell_1876,resized,sky130_fd_sc_hd__a21oi_2,sky130_fd_sc_hd__a21oi_4,0.00,_50393_,
merge.cell_3215,resized,sky130_fd_sc_hd__inv_1,sky130_fd_sc_hd__inv_2,0.00,_51376_,
merge.cell_4641,resized,sky130_fd_sc_hd__o21ai_1,sky130_fd_sc_hd__o21ai_2,0.00,_52427_,
merge.cell_526,resized,sky130_fd_sc_hd__nand3_1,sky130_fd_sc_hd__nand3_2,0.00,_49318_,
merge.cmd_trailer\[48\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,cmd_trailer\[48\],merge.command_queue\[3\]\[52\]_reg/SCD
merge.cmd_trailer\[55\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,cmd_trailer\[55\],merge.cmd_trailer\[56\]_reg/SCD
merge.cmd_trailer\[57\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,cmd_trailer\[57\],merge.cmd_trailer\[50\]_reg/SCD
objacc.cell_5114,resized,sky130_fd_sc_hd__a21oi_2,sky130_fd_sc_hd__a21oi_4,5.48,_59777_,
objacc.cell_5125,resized,sky130_fd_sc_hd__nand3_1,sky130_fd_sc_hd__nand3_2,1.84,_59786_,
objacc.cell_626,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,5.48,_55510_,
objacc.cell_700,resized,sky130_fd_sc_hd__nor2_1,sky130_fd_sc_hd__nor2_2,0.00,_55572_,
objacc.cell_817,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,4.10,_55687_,
objacc.cell_820,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,7.74,_55690_,
objacc.cell_9,resized,sky130_fd_sc_hd__o21ai_0,sky130_fd_sc_hd__o21ai_1,0.00,_55016_,
objacc.flow_quotient\[21\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,7.28,objacc.flow_quotient\[21\],objacc.operand_weight\[5\]_reg/SCD
place10254,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,1.38,net10254,
place10524,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,2.72,net10524,
place10623,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net10623,
place11111,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11111,
place11337,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,net11337,
place11371,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,2.72,net11371,
place11391,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net11391,
place11467,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,3.68,net11467,
place11617,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11617,
place11812,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11812,
place11816,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11816,
place11818,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11818,
place11823,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11823,
place11824,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11824,
place11909,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,2.72,net11909,
place11939,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.46,net11939,
place11940,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.46,net11940,
place11941,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,net11941,
place11942,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11942,
place11944,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11944,
place11951,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11951,
place12193,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net12193,
place12197,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net12197,
place12200,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,6.44,net12200,
place12207,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,net12207,
place12208,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,3.68,net12208,
place12224,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net12224,
place12243,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net12243,
place9116,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net9116,
place9161,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,8.16,net9161,
place9760,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,3.68,net9760,
place9782,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net9782,
regs.cell_1255,resized,sky130_fd_sc_hd__nor2_1,sky130_fd_sc_hd__nor2_2,2.72,_64969_,
regs.cell_234,resized,sky130_fd_sc_hd__o21ai_2,sky130_fd_sc_hd__o21ai_4,4.60,_65193_,
regs.cell_503,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,1.38,_64372_,
regs.cell_816,resized,sky130_fd_sc_hd__nor2_1,sky130_fd_sc_hd__nor2_2,5.48,_64664_,
