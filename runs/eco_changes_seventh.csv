# Written by flow/eco_changes.py from build/stx/final.odb and build/stx/eco/eco.odb.
instance,action,cell_before,cell_after,moved_um,net,endpoints
ANTENNA_4045,added,,sky130_fd_sc_hd__diode_2,,net10357,
ANTENNA_4046,added,,sky130_fd_sc_hd__diode_2,,net10357,
ANTENNA_4047,added,,sky130_fd_sc_hd__diode_2,,net10357,
ANTENNA_4048,added,,sky130_fd_sc_hd__diode_2,,net10357,
ANTENNA_4049,added,,sky130_fd_sc_hd__diode_2,,net10357,
ANTENNA_4050,added,,sky130_fd_sc_hd__diode_2,,net10357,
ANTENNA_4051,added,,sky130_fd_sc_hd__diode_2,,net10357,
ANTENNA_4052,added,,sky130_fd_sc_hd__diode_2,,net10357,
ANTENNA_4053,added,,sky130_fd_sc_hd__diode_2,,net10357,
ANTENNA_4054,added,,sky130_fd_sc_hd__diode_2,,net10357,
ANTENNA_4055,added,,sky130_fd_sc_hd__diode_2,,net10357,
ANTENNA_4056,added,,sky130_fd_sc_hd__diode_2,,clknet_2_3__leaf_dp_best.entry\[8\].entry_clock,dp_best.entry\[8\].value\[15\]_reg/CLK dp_best.entry\[8\].value\[16\]_reg/CLK dp_best.entry\[8\].value\[6\]_reg/CLK ...
ANTENNA_4057,added,,sky130_fd_sc_hd__diode_2,,dp_best.lane\[1\].lane.mean\[7\],dp_best.lane\[2\].lane.reciprocal\[7\]_reg/SCD
ANTENNA_4058,added,,sky130_fd_sc_hd__diode_2,,row_sd\[4\],window.row_sd\[6\]_reg/SCD window.select_top_sd\[24\]_reg/D window.select_top_sd\[44\]_reg/D ...
ANTENNA_4059,added,,sky130_fd_sc_hd__diode_2,,net11969,
ANTENNA_4060,added,,sky130_fd_sc_hd__diode_2,,net8906,
ANTENNA_4061,added,,sky130_fd_sc_hd__diode_2,,net11964,
ANTENNA_4062,added,,sky130_fd_sc_hd__diode_2,,net11987,
ANTENNA_4063,added,,sky130_fd_sc_hd__diode_2,,net11987,
ANTENNA_4064,added,,sky130_fd_sc_hd__diode_2,,net11987,
ANTENNA_4065,added,,sky130_fd_sc_hd__diode_2,,net11987,
ANTENNA_4066,added,,sky130_fd_sc_hd__diode_2,,net11987,
ANTENNA_4067,added,,sky130_fd_sc_hd__diode_2,,net11987,
ANTENNA_4068,added,,sky130_fd_sc_hd__diode_2,,net11987,
ANTENNA_4069,added,,sky130_fd_sc_hd__diode_2,,net11979,
ANTENNA_4070,added,,sky130_fd_sc_hd__diode_2,,net7703,
ANTENNA_4071,added,,sky130_fd_sc_hd__diode_2,,clknet_leaf_47_clk_core_root11389_regs,dp_best.add_total\[19\]_reg/CLK dp_best.add_total\[34\]_reg/CLK dp_best.add_total\[35\]_reg/CLK ...
ANTENNA_4072,added,,sky130_fd_sc_hd__diode_2,,net11308,axis_in.enable_sampled_reg/SCE axis_in.in_flight\[0\]_reg/SCE axis_in.in_flight\[3\]_reg/SCE ...
eco_port_irq11965,added,,sky130_fd_sc_hd__buf_8,,irq,irq
eco_port_s_axil_rdata_12_11968,added,,sky130_fd_sc_hd__buf_8,,s_axil_rdata[12],s_axil_rdata[12]
eco_port_s_axil_rdata_14_11967,added,,sky130_fd_sc_hd__buf_8,,s_axil_rdata[14],s_axil_rdata[14]
eco_port_s_axil_rdata_15_11966,added,,sky130_fd_sc_hd__buf_8,,s_axil_rdata[15],s_axil_rdata[15]
eco_port_s_axil_rdata_5_11971,added,,sky130_fd_sc_hd__buf_8,,s_axil_rdata[5],s_axil_rdata[5]
eco_port_s_axil_rdata_6_11970,added,,sky130_fd_sc_hd__buf_8,,s_axil_rdata[6],s_axil_rdata[6]
eco_port_s_axil_rdata_8_11969,added,,sky130_fd_sc_hd__buf_8,,s_axil_rdata[8],s_axil_rdata[8]
hold11964,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11963,dp_best.entry\[11\].value\[18\]_reg/SCD
load_slew11973,added,,sky130_fd_sc_hd__buf_16,,net11972,
load_slew11983,added,,sky130_fd_sc_hd__buf_16,,net11982,
wire11972,added,,sky130_fd_sc_hd__buf_16,,net11971,
wire11974,added,,sky130_fd_sc_hd__buf_4,,net11973,
wire11975,added,,sky130_fd_sc_hd__buf_16,,net11974,
wire11976,added,,sky130_fd_sc_hd__buf_12,,net11975,
wire11977,added,,sky130_fd_sc_hd__buf_16,,net11976,
wire11978,added,,sky130_fd_sc_hd__buf_12,,net11977,
wire11979,added,,sky130_fd_sc_hd__buf_16,,net11978,
wire11980,added,,sky130_fd_sc_hd__buf_16,,net11979,
wire11981,added,,sky130_fd_sc_hd__buf_16,,net11980,
wire11982,added,,sky130_fd_sc_hd__buf_16,,net11981,
wire11984,added,,sky130_fd_sc_hd__clkbuf_8,,net11983,merge.parent_high.macro/addr0[0]
wire11985,added,,sky130_fd_sc_hd__buf_16,,net11984,
wire11986,added,,sky130_fd_sc_hd__clkbuf_8,,net11985,prefix.profile.macro/addr0[0]
wire11987,added,,sky130_fd_sc_hd__buf_12,,net11986,
wire11988,added,,sky130_fd_sc_hd__buf_12,,net11987,
axis_in.frame_confidence_min\[2\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,frame_confidence_min\[2\],axis_in.frame_depth_tol\[11\]_reg/SCD
axis_in.frame_number\[10\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,frame_number\[10\],axis_in.frame_number\[9\]_reg/SCD
axis_in.frame_number\[6\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,frame_number\[6\],axis_in.next_number\[6\]_reg/SCD
axis_in.frame_penalty_object\[11\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,5.02,frame_penalty_object\[11\],axis_in.frame_penalty_object\[3\]_reg/SCD
axis_in.frame_penalty_object\[14\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.46,frame_penalty_object\[14\],axis_in.next_depth_tol\[8\]_reg/SCD
axis_in.frame_penalty_sky\[13\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.00,frame_penalty_sky\[13\],dp_best.token_frame\[2\]_reg/SCD
axis_out.cell_1466,resized,sky130_fd_sc_hd__o31ai_1,sky130_fd_sc_hd__o31ai_2,0.00,_04682_,
axis_out.cell_1467,resized,sky130_fd_sc_hd__nand3_2,sky130_fd_sc_hd__nand3_4,5.90,_04683_,
axis_out.cell_3272,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,0.92,_06335_,
axis_out.cell_3288,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,0.00,_06347_,
axis_out.stixel_head\[23\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,axis_out.stixel_head\[23\],axis_out.stixel_storage\[0\]\[35\]_reg/SCD
backtrack.cell_6721,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,0.00,_15868_,
backtrack.cell_749,resized,sky130_fd_sc_hd__clkinv_2,sky130_fd_sc_hd__inv_4,0.00,_10006_,
dp_best.add_total\[66\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,dp_best.add_total\[66\],dp_best.add_total\[65\]_reg/SCD
dp_best.cell_13738,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,0.00,_27432_,
dp_best.cell_23513,resized,sky130_fd_sc_hd__nor4_1,sky130_fd_sc_hd__nor4_2,2.72,_36648_,
dp_best.cell_23953,resized,sky130_fd_sc_hd__nor3_1,sky130_fd_sc_hd__nor3_2,0.46,_37088_,
dp_best.cell_27085,resized,sky130_fd_sc_hd__o21ai_2,sky130_fd_sc_hd__o21ai_4,2.72,_39845_,
dp_best.cell_4157,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,5.44,_46403_,
dp_best.cell_4277,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,0.00,_46523_,
dp_best.cell_612,resized,sky130_fd_sc_hd__o21ai_1,sky130_fd_sc_hd__o21ai_2,0.92,_42946_,
dp_best.cell_858,resized,sky130_fd_sc_hd__o221ai_1,sky130_fd_sc_hd__o221ai_2,2.72,_43192_,
dp_best.lane\[0\].lane.reciprocal\[15\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,dp_best.lane\[0\].lane.reciprocal\[15\],dp_best.lane\[0\].lane.reciprocal\[14\]_reg/SCD
dp_best.token_height_tol\[0\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,token_height_tol\[0\],dp_best.token_spare\[12\]_reg/SCD
hold11489,resized,sky130_fd_sc_hd__dlygate4sd3_1,sky130_fd_sc_hd__buf_2,0.00,net11488,
input99,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net99,
merge.cell_1037,resized,sky130_fd_sc_hd__inv_1,sky130_fd_sc_hd__inv_2,0.00,_50026_,
merge.cell_2683,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,0.92,_51161_,
merge.cell_270,resized,sky130_fd_sc_hd__nor4_1,sky130_fd_sc_hd__nor4_2,2.30,_49282_,
merge.cell_716,resized,sky130_fd_sc_hd__o21ai_0,sky130_fd_sc_hd__o21ai_1,0.00,_49722_,
merge.found_slot\[1\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,merge.found_slot\[1\],merge.root_label\[8\]_reg/SCD
objacc.cell_1037,resized,sky130_fd_sc_hd__o22ai_2,sky130_fd_sc_hd__o22ai_4,5.02,_56101_,
objacc.cell_1859,resized,sky130_fd_sc_hd__o211ai_1,sky130_fd_sc_hd__o211ai_2,0.00,_56809_,
objacc.cell_596,resized,sky130_fd_sc_hd__xnor2_1,sky130_fd_sc_hd__xnor2_2,2.72,_55697_,
objacc.flow_magnitude\[1\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.46,objacc.flow_magnitude\[1\],objacc.flow_magnitude\[8\]_reg/SCD
objacc.object_record\[35\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.00,object_record\[35\],merge.cmd_trailer\[35\]_reg/SCD
place10002,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10002,prefix.memory_write_data\[10\]_reg/D
place10059,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net10059,
place10065,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net10065,
place10066,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10066,
place10073,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,2.72,net10073,
place10124,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,2.72,net10124,
place10129,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,1.38,net10129,
place10134,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10134,
place10141,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10141,
place10144,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,net10144,
place10159,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10159,
place10163,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10163,
place10261,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,net10261,
place10303,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10303,
place10306,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,2.72,net10306,
place10310,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10310,
place10312,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10312,
place10319,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net10319,
place10339,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,3.22,net10339,
place10342,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,1.38,net10342,
place10556,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10556,
place10558,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10558,
place10578,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net10578,
place10614,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,5.52,net10614,
place10617,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.46,net10617,
place7701,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,4.14,net7701,
place7703,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net7703,
place8860,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net8860,
place8884,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.92,net8884,
place8892,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,5.48,net8892,
place8902,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,2.30,net8902,
place8905,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net8905,
place8909,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net8909,
place9049,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net9049,
place9099,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,1.38,net9099,
place9191,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net9191,
place9710,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net9710,
place9772,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,1.38,net9772,
place9804,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net9804,
place9937,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9937,
place9948,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,net9948,
place9982,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.92,net9982,prefix.memory_write_data\[21\]_reg/D
prefix.cell_3506,resized,sky130_fd_sc_hd__nor3_2,sky130_fd_sc_hd__nor3_4,0.00,_63785_,
regs.cell_148,resized,sky130_fd_sc_hd__nor2_2,sky130_fd_sc_hd__nor2_4,1.84,_65287_,
regs.cell_185,resized,sky130_fd_sc_hd__nor3_2,sky130_fd_sc_hd__nor3_4,1.38,_65315_,
regs.cell_836,resized,sky130_fd_sc_hd__nor2_2,sky130_fd_sc_hd__nor2_4,2.72,_64849_,
regs.write_data\[19\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.00,regs.write_data\[19\],regs.write_address\[6\]_reg/SCD
