# Written by flow/eco_changes.py from build/stx/final.odb and build/stx/eco/eco.odb.
instance,action,cell_before,cell_after,moved_um,net,endpoints
ANTENNA_3731,added,,sky130_fd_sc_hd__diode_2,,net7541,
ANTENNA_3732,added,,sky130_fd_sc_hd__diode_2,,net7590,
ANTENNA_3733,added,,sky130_fd_sc_hd__diode_2,,net10153,
ANTENNA_3734,added,,sky130_fd_sc_hd__diode_2,,net10153,
ANTENNA_3735,added,,sky130_fd_sc_hd__diode_2,,net10139,
ANTENNA_3736,added,,sky130_fd_sc_hd__diode_2,,net10139,
ANTENNA_3737,added,,sky130_fd_sc_hd__diode_2,,_55441_,
ANTENNA_3738,added,,sky130_fd_sc_hd__diode_2,,_55441_,
ANTENNA_3739,added,,sky130_fd_sc_hd__diode_2,,_55441_,
ANTENNA_3740,added,,sky130_fd_sc_hd__diode_2,,_55441_,
ANTENNA_3741,added,,sky130_fd_sc_hd__diode_2,,_55441_,
ANTENNA_3742,added,,sky130_fd_sc_hd__diode_2,,_55441_,
ANTENNA_3743,added,,sky130_fd_sc_hd__diode_2,,dp_best.bank\[1\].memory.macro_data\[23\],
ANTENNA_3744,added,,sky130_fd_sc_hd__diode_2,,net11792,axis_in.frame_penalty_ground\[12\]_reg/SCD
ANTENNA_3745,added,,sky130_fd_sc_hd__diode_2,,net11792,axis_in.frame_penalty_ground\[12\]_reg/SCD
ANTENNA_3746,added,,sky130_fd_sc_hd__diode_2,,net11787,
ANTENNA_3747,added,,sky130_fd_sc_hd__diode_2,,net7541,
hold11749,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11748,dp_best.entry\[7\].value\[19\]_reg/SCD
hold11750,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11749,dp_best.entry\[2\].value\[17\]_reg/SCD
hold11751,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11750,
hold11752,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11751,dp_best.entry\[11\].value\[3\]_reg/SCD
hold11753,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11752,dp_best.entry\[16\].value\[28\]_reg/SCD
hold11754,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11753,dp_best.entry\[22\].value\[20\]_reg/SCD
hold11755,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11754,dp_best.entry\[14\].value\[2\]_reg/SCD
hold11756,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11755,dp_best.entry\[5\].value\[19\]_reg/SCD
hold11758,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11757,window.entry_sq\[24\]\[25\]_reg/SCD
hold11759,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11758,
hold11760,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11759,backtrack.product_bottom\[4\]_reg/D
hold11761,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11760,dp_best.entry\[21\].value\[25\]_reg/SCD
hold11762,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11761,backtrack.product_top\[4\]_reg/D
hold11764,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11763,dp_best.entry\[6\].value\[28\]_reg/SCD
hold11765,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11764,dp_best.entry\[12\].value\[1\]_reg/SCD
hold11767,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11766,window.entry_sq\[11\]\[27\]_reg/SCD
hold11768,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11767,dp_best.entry\[12\].value\[28\]_reg/SCD
hold11769,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11768,merge.parent_link\[5\]_reg/SCD
hold11770,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11769,dp_best.lane\[2\].lane.delta_sq\[0\]\[7\]_reg/SCD
hold11771,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11770,dp_best.entry\[12\].value\[15\]_reg/SCD
hold11772,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11771,dp_best.entry\[10\].value\[28\]_reg/SCD
hold11773,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11772,dp_best.add_class\[0\]_reg/SCD
hold11774,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11773,dp_best.entry\[4\].value\[24\]_reg/SCD
hold11775,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11774,dp_best.add_class\[5\]_reg/SCD
hold11777,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11776,backtrack.product_bottom\[5\]_reg/D
hold11795,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11794,
hold11796,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11795,window.entry_sq\[1\]\[26\]_reg/SCD
hold11797,added,,sky130_fd_sc_hd__dlygate4sd3_1,,net11796,dp_best.entry\[7\].value\[17\]_reg/SCD
load_slew11778,added,,sky130_fd_sc_hd__buf_16,,net11777,
load_slew11779,added,,sky130_fd_sc_hd__buf_16,,net11778,
load_slew11789,added,,sky130_fd_sc_hd__buf_12,,net11788,
load_slew11791,added,,sky130_fd_sc_hd__buf_12,,net11790,
wire11780,added,,sky130_fd_sc_hd__buf_2,,net11779,
wire11781,added,,sky130_fd_sc_hd__buf_16,,net11780,
wire11782,added,,sky130_fd_sc_hd__buf_16,,net11781,
wire11783,added,,sky130_fd_sc_hd__buf_16,,net11782,
wire11784,added,,sky130_fd_sc_hd__buf_12,,net11783,merge.list\[0\].sram.macro/din0[13]
wire11785,added,,sky130_fd_sc_hd__buf_12,,net11784,
wire11786,added,,sky130_fd_sc_hd__buf_12,,net11785,
wire11787,added,,sky130_fd_sc_hd__buf_6,,net11786,
wire11788,added,,sky130_fd_sc_hd__buf_16,,net11787,
wire11790,added,,sky130_fd_sc_hd__buf_12,,net11789,merge.list\[0\].sram.macro/din0[18]
wire11792,added,,sky130_fd_sc_hd__clkbuf_8,,net11791,merge.list\[1\].sram.macro/din0[14]
wire11793,added,,sky130_fd_sc_hd__buf_12,,net11792,axis_in.frame_penalty_ground\[12\]_reg/SCD
wire11794,added,,sky130_fd_sc_hd__buf_12,,net11793,
axis_out.cell_1291,resized,sky130_fd_sc_hd__a31oi_1,sky130_fd_sc_hd__a31oi_2,3.18,_04514_,
axis_out.cell_1342,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,0.92,_04563_,
axis_out.cell_3184,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,2.72,_06267_,
axis_out.cell_3193,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,0.00,_06274_,
axis_out.cell_32,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,0.00,_03295_,
axis_out.cell_3268,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,2.72,_06332_,
axis_out.cell_6943,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,0.00,axis_out.axis_out_busy,
axis_out.stixel_head\[12\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,axis_out.stixel_head\[12\],axis_out.stixel_storage\[14\]\[15\]_reg/SCD
axis_out.stixel_head\[50\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,axis_out.stixel_head\[50\],axis_out.stixel_storage\[10\]\[57\]_reg/SCD
axis_out.stixel_head\[53\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,axis_out.stixel_head\[53\],axis_out.stixel_storage\[11\]\[53\]_reg/SCD
axis_out.stixel_head\[59\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.46,axis_out.stixel_head\[59\],axis_out.stixel_storage\[10\]\[50\]_reg/SCD
dp_best.cell_1187,resized,sky130_fd_sc_hd__a21oi_2,sky130_fd_sc_hd__a21oi_4,3.64,_43521_,
dp_best.cell_15633,resized,sky130_fd_sc_hd__o22ai_1,sky130_fd_sc_hd__o22ai_2,2.30,_29262_,
dp_best.cell_15638,resized,sky130_fd_sc_hd__o22ai_1,sky130_fd_sc_hd__o22ai_2,0.00,_29267_,
dp_best.cell_15738,resized,sky130_fd_sc_hd__o22ai_1,sky130_fd_sc_hd__o22ai_2,0.00,_29367_,
dp_best.cell_1665,resized,sky130_fd_sc_hd__o21ai_0,sky130_fd_sc_hd__o21ai_1,0.00,_43997_,
dp_best.cell_17364,resized,sky130_fd_sc_hd__o21ai_1,sky130_fd_sc_hd__o21ai_2,2.72,_30904_,
dp_best.cell_22171,resized,sky130_fd_sc_hd__o21ai_1,sky130_fd_sc_hd__o21ai_2,0.46,_35531_,
dp_best.cell_23450,resized,sky130_fd_sc_hd__nor4_1,sky130_fd_sc_hd__nor4_2,5.06,_36585_,
dp_best.cell_24089,resized,sky130_fd_sc_hd__nor2_2,sky130_fd_sc_hd__nor2_4,4.56,_37224_,
dp_best.cell_2603,resized,sky130_fd_sc_hd__a32o_1,sky130_fd_sc_hd__a32o_2,0.46,_44908_,
dp_best.cell_29798,resized,sky130_fd_sc_hd__a32o_1,sky130_fd_sc_hd__a32o_2,0.00,_42189_,
dp_best.cell_360,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,0.00,_42694_,
dp_best.cell_4239,resized,sky130_fd_sc_hd__a32o_1,sky130_fd_sc_hd__a32o_2,0.00,_46485_,
dp_best.cell_5972,resized,sky130_fd_sc_hd__inv_2,sky130_fd_sc_hd__clkinv_2,0.00,_19820_,
dp_best.cell_693,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,0.92,_43027_,
dp_best.cell_754,resized,sky130_fd_sc_hd__o21ai_0,sky130_fd_sc_hd__o21ai_1,0.00,_43088_,
dp_best.cell_802,resized,sky130_fd_sc_hd__o21ai_0,sky130_fd_sc_hd__o21ai_1,0.00,_43136_,
dp_best.lane\[2\].lane.delta_sq\[2\]\[24\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,dp_best.lane\[2\].lane.delta_sq\[2\]\[24\],dp_best.lane\[2\].lane.delta_sq\[3\]\[1\]_reg/SCD dp_best.lane\[2\].lane.delta_sq\[3\]\[24\]_reg/D
merge.cell_3594,resized,sky130_fd_sc_hd__inv_4,sky130_fd_sc_hd__clkinv_4,0.00,_51884_,
merge.cell_3624,resized,sky130_fd_sc_hd__nor2_1,sky130_fd_sc_hd__nor2_2,2.72,_51905_,
merge.cell_4499,resized,sky130_fd_sc_hd__o21ai_1,sky130_fd_sc_hd__o21ai_2,0.92,_52531_,
merge.cell_838,resized,sky130_fd_sc_hd__a21boi_1,sky130_fd_sc_hd__a21boi_2,2.72,_49844_,
objacc.cell_286,resized,sky130_fd_sc_hd__inv_1,sky130_fd_sc_hd__inv_2,0.00,_55441_,
objacc.disparity_quotient\[13\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,objacc.disparity_quotient\[13\],objacc.disparity_quotient\[22\]_reg/SCD
objacc.disparity_quotient\[16\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,objacc.disparity_quotient\[16\],axis_out.stixel_storage\[13\]\[33\]_reg/SCD
objacc.disparity_quotient\[19\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.46,objacc.disparity_quotient\[19\],objacc.disparity_remainder\[2\]_reg/SCD
objacc.object_record\[38\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.00,object_record\[38\],objacc.step\[2\]_reg/SCD
output155,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,m_axis_tdata[58],m_axis_tdata[58]
output176,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,4.14,s_axil_rdata[13],s_axil_rdata[13]
output200,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,s_axil_rdata[6],s_axil_rdata[6]
output202,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,7.28,s_axil_rdata[8],s_axil_rdata[8]
output203,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,s_axil_rdata[9],s_axil_rdata[9]
place10104,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,2.72,net10104,
place10110,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,6.82,net10110,
place10139,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,2.30,net10139,
place10148,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,2.72,net10148,
place10153,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,2.72,net10153,
place10156,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.46,net10156,
place10157,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,2.72,net10157,
place10176,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,net10176,
place10206,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10206,
place10390,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10390,
place7531,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,2.72,net7531,
place7535,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net7535,
place7541,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,3.18,net7541,
place7590,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.46,net7590,
place8151,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.46,net8151,
place8744,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,net8744,
place8746,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,3.18,net8746,
place8903,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net8903,
place8945,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,2.72,net8945,
place8962,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,net8962,
place9119,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.46,net9119,
place9215,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,net9215,
place9253,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9253,
place9257,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9257,
place9351,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net9351,
place9553,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9553,dp_best.lane\[0\].lane.delta_sd\[1\]\[12\]_reg/D
place9595,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9595,
place9796,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9796,
place9845,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9845,prefix.memory_write_data\[12\]_reg/D
place9986,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9986,
place9994,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,net9994,
prefix.cell_1640,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,0.00,_62156_,
prefix.cell_1649,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,0.92,_62162_,
prefix.cell_1762,resized,sky130_fd_sc_hd__clkinv_2,sky130_fd_sc_hd__inv_4,0.46,_62240_,
prefix.cell_3643,resized,sky130_fd_sc_hd__nand2_1,sky130_fd_sc_hd__nand2_2,2.76,_63864_,
prefix.prof_read_data\[13\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.92,prof_read_data\[13\],dp_best.token_spare\[55\]_reg/SCD
prefix.sum_sd\[18\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,sum_sd\[18\],window.entry_gr\[22\]\[8\]_reg/SCD window.row_sd\[18\]_reg/D
regs.cell_169,resized,sky130_fd_sc_hd__nor2_2,sky130_fd_sc_hd__nor2_4,0.00,_65301_,
regs.cell_294,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,0.00,_65421_,
regs.cell_683,resized,sky130_fd_sc_hd__a21oi_2,sky130_fd_sc_hd__a21oi_4,0.00,_64714_,
regs.cell_961,resized,sky130_fd_sc_hd__nand4_2,sky130_fd_sc_hd__nand4_4,8.70,_64934_,
regs.cfg_depth_tol\[7\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,cfg_depth_tol\[7\],regs.s_axil_rdata\[18\]_reg/SCD
