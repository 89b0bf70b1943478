# Written by flow/eco_changes.py from build/stx/final.odb and build/stx/eco/eco.odb.
instance,action,cell_before,cell_after,moved_um,net,endpoints
ANTENNA_4420,added,,sky130_fd_sc_hd__diode_2,,_50606_,
ANTENNA_4421,added,,sky130_fd_sc_hd__diode_2,,_52156_,
ANTENNA_4422,added,,sky130_fd_sc_hd__diode_2,,net11694,
ANTENNA_4423,added,,sky130_fd_sc_hd__diode_2,,net2,
ANTENNA_4424,added,,sky130_fd_sc_hd__diode_2,,net11062,
ANTENNA_4425,added,,sky130_fd_sc_hd__diode_2,,net11062,
ANTENNA_4426,added,,sky130_fd_sc_hd__diode_2,,net11062,
ANTENNA_4427,added,,sky130_fd_sc_hd__diode_2,,net11062,
ANTENNA_4428,added,,sky130_fd_sc_hd__diode_2,,net11062,
ANTENNA_4429,added,,sky130_fd_sc_hd__diode_2,,net13803,
ANTENNA_4430,added,,sky130_fd_sc_hd__diode_2,,net13803,
load_slew13803,added,,sky130_fd_sc_hd__buf_16,,net13802,
load_slew13807,added,,sky130_fd_sc_hd__buf_12,,net13806,
load_slew13808,added,,sky130_fd_sc_hd__buf_16,,net13807,
load_slew13813,added,,sky130_fd_sc_hd__buf_2,,net13812,objacc.table_high.macro/din0[17]
load_slew13814,added,,sky130_fd_sc_hd__buf_8,,net13813,merge.list\[1\].sram.read_data\[5\]_reg/SCD
wire13802,added,,sky130_fd_sc_hd__buf_16,,net13801,
wire13804,added,,sky130_fd_sc_hd__buf_6,,net13803,
wire13805,added,,sky130_fd_sc_hd__buf_16,,net13804,
wire13806,added,,sky130_fd_sc_hd__clkbuf_8,,net13805,merge.list\[0\].sram.macro/din0[5]
wire13809,added,,sky130_fd_sc_hd__buf_16,,net13808,
wire13810,added,,sky130_fd_sc_hd__buf_12,,net13809,
wire13811,added,,sky130_fd_sc_hd__buf_12,,net13810,
wire13812,added,,sky130_fd_sc_hd__buf_16,,net13811,
wire13815,added,,sky130_fd_sc_hd__buf_6,,net13814,
axis_in.cell_595,resized,sky130_fd_sc_hd__inv_1,sky130_fd_sc_hd__inv_2,0.00,_00682_,
axis_in.frame_object_shift\[1\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.00,frame_object_shift\[1\],axis_in.frame_penalty_object\[8\]_reg/SCD
axis_in.frame_penalty_object\[14\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.00,frame_penalty_object\[14\],axis_in.next_penalty_object\[8\]_reg/SCD
axis_out.cell_1109,resized,sky130_fd_sc_hd__inv_1,sky130_fd_sc_hd__inv_2,0.00,_04338_,
axis_out.cell_1159,resized,sky130_fd_sc_hd__inv_1,sky130_fd_sc_hd__inv_2,0.00,_04386_,
axis_out.cell_1242,resized,sky130_fd_sc_hd__inv_1,sky130_fd_sc_hd__inv_2,0.00,_04466_,
axis_out.cell_1318,resized,sky130_fd_sc_hd__inv_1,sky130_fd_sc_hd__inv_2,0.00,_04539_,
axis_out.cell_3021,resized,sky130_fd_sc_hd__nor2_1,sky130_fd_sc_hd__nor2_2,0.00,_06139_,
axis_out.cell_4640,resized,sky130_fd_sc_hd__clkinv_2,sky130_fd_sc_hd__inv_4,0.00,_07203_,
axis_out.cell_58,resized,sky130_fd_sc_hd__inv_2,sky130_fd_sc_hd__clkinv_2,0.00,_03321_,
axis_out.cell_663,resized,sky130_fd_sc_hd__nand3_1,sky130_fd_sc_hd__nand3_2,1.38,_03910_,
axis_out.frame_count\[1\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.46,frame_count\[1\],axis_out.frame_count\[2\]_reg/SCD
axis_out.stixel_head\[29\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,axis_out.stixel_head\[29\],axis_out.stixel_storage\[3\]\[16\]_reg/SCD
backtrack.flow_product_low\[21\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,5.02,backtrack.flow_product_low\[21\],spare_backtrack_2_flop_1/SCD
dp_best.add_total\[58\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,dp_best.add_total\[58\],dp_best.entry\[10\].value\[2\]_reg/SCD
dp_best.add_total\[76\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.46,dp_best.add_total\[76\],dp_best.add_total\[75\]_reg/SCD
dp_best.cell_13118,resized,sky130_fd_sc_hd__a22oi_2,sky130_fd_sc_hd__a22oi_4,0.00,_26850_,
dp_best.cell_1403,resized,sky130_fd_sc_hd__a31o_1,sky130_fd_sc_hd__a31o_2,0.00,_43737_,
dp_best.cell_21441,resized,sky130_fd_sc_hd__xnor2_1,sky130_fd_sc_hd__xnor2_2,0.00,_18004_,dp_best.lane\[0\].lane.delta_gr\[9\]_reg/D
dp_best.cell_23834,resized,sky130_fd_sc_hd__nor4_1,sky130_fd_sc_hd__nor4_2,2.72,_36969_,
dp_best.cell_25888,resized,sky130_fd_sc_hd__nor2_1,sky130_fd_sc_hd__nor2_2,2.72,_38801_,
dp_best.cell_27812,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,0.00,_40540_,
dp_best.cell_4030,resized,sky130_fd_sc_hd__a31o_1,sky130_fd_sc_hd__a31o_2,0.00,_46276_,
dp_best.cell_4278,resized,sky130_fd_sc_hd__a31o_1,sky130_fd_sc_hd__a31o_2,0.00,_46524_,
dp_best.cost_value\[15\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,dp_best.cost_value\[15\],dp_best.lane\[1\].lane.object_cost\[13\]_reg/SCD
dp_best.lane\[1\].lane.delta_sd\[1\]\[11\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,dp_best.lane\[1\].lane.delta_sd\[1\]\[11\],dp_best.lane\[0\].lane.object_low\[2\]_reg/SCD dp_best.lane\[1\].lane.delta_sd\[2\]\[11\]_reg/D
dp_best.lane\[1\].lane.delta_sq\[3\]\[12\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,dp_best.lane\[1\].lane.delta_sq\[3\]\[12\],dp_best.lane\[2\].lane.tag_length\[3\]\[4\]_reg/SCD
dp_best.lane\[2\].lane.delta_sq\[1\]\[24\]_reg,resized,sky130_fd_sc_hd__sdfxtp_1,sky130_fd_sc_hd__sdfxtp_2,0.00,dp_best.lane\[2\].lane.delta_sq\[1\]\[24\],dp_best.lane\[2\].lane.delta_sq\[0\]\[24\]_reg/SCD dp_best.lane\[2\].lane.delta_sq\[2\]\[24\]_reg/D
dp_best.token_height_tol\[1\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,6.36,token_height_tol\[1\],dp_best.token_spare\[13\]_reg/SCD
dp_best.token_height_tol\[2\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.00,token_height_tol\[2\],dp_best.token_spare\[15\]_reg/SCD
merge.cell_1061,resized,sky130_fd_sc_hd__inv_1,sky130_fd_sc_hd__inv_2,0.00,_50050_,
merge.cell_1872,resized,sky130_fd_sc_hd__a21oi_2,sky130_fd_sc_hd__a21oi_4,2.76,_50606_,
merge.cell_1876,resized,sky130_fd_sc_hd__a21oi_2,sky130_fd_sc_hd__a21oi_4,6.90,_50610_,
merge.cell_3528,resized,sky130_fd_sc_hd__a22oi_1,sky130_fd_sc_hd__a22oi_2,0.00,_51837_,
merge.cell_3616,resized,sky130_fd_sc_hd__inv_4,sky130_fd_sc_hd__clkinv_4,0.00,_51899_,
merge.cell_627,resized,sky130_fd_sc_hd__nor4_1,sky130_fd_sc_hd__nor4_2,1.84,_49634_,
merge.cell_6296,resized,sky130_fd_sc_hd__nand3_1,sky130_fd_sc_hd__nand3_2,3.22,_53999_,
objacc.cell_1667,resized,sky130_fd_sc_hd__clkinv_2,sky130_fd_sc_hd__inv_4,0.46,_56665_,
objacc.cell_4494,resized,sky130_fd_sc_hd__o21ai_1,sky130_fd_sc_hd__o21ai_2,2.72,_59414_,
objacc.cell_5125,resized,sky130_fd_sc_hd__nand3_1,sky130_fd_sc_hd__nand3_2,0.00,_60003_,
objacc.cell_5711,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,2.76,_60476_,
objacc.cell_641,resized,sky130_fd_sc_hd__xor2_1,sky130_fd_sc_hd__xor2_2,4.56,_55742_,
place10133,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10133,
place10249,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10249,
place10418,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,5.44,net10418,
place10493,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10493,
place10944,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net10944,
place10981,resized,sky130_fd_sc_hd__buf_6,sky130_fd_sc_hd__clkbuf_8,0.00,net10981,
place11021,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,5.06,net11021,
place11057,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net11057,
place11062,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net11062,
place11086,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net11086,
place11312,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net11312,
place11331,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net11331,
place11338,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net11338,
place11377,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11377,
place11382,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.46,net11382,
place11448,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11448,
place11460,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11460,
place11475,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.92,net11475,
place11585,resized,sky130_fd_sc_hd__buf_6,sky130_fd_sc_hd__clkbuf_8,0.00,net11585,
place11625,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net11625,
place11739,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11739,
place11799,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.46,net11799,
place11916,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11916,
place11920,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11920,
place11924,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11924,
place11928,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11928,
place11929,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11929,
place11930,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11930,
place11932,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net11932,
place12101,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net12101,
place12121,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net12121,
place12143,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,4.60,net12143,
place12223,resized,sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,0.00,net12223,
place9190,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,2.72,net9190,
place9562,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,2.72,net9562,
place9607,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9607,
place9683,resized,sky130_fd_sc_hd__buf_2,sky130_fd_sc_hd__buf_4,0.00,net9683,
regs.cell_123,resized,sky130_fd_sc_hd__inv_1,sky130_fd_sc_hd__inv_2,0.00,_65269_,
regs.cell_139,resized,sky130_fd_sc_hd__nor2_2,sky130_fd_sc_hd__nor2_4,1.84,_65280_,
regs.cell_399,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,0.00,_64445_,
regs.cell_443,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,0.00,_64486_,
regs.cell_551,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,0.00,_64589_,
regs.cell_686,resized,sky130_fd_sc_hd__a21oi_1,sky130_fd_sc_hd__a21oi_2,0.00,_64717_,
regs.prof_address\[5\]_reg,resized,sky130_fd_sc_hd__sdfxtp_2,sky130_fd_sc_hd__sdfxtp_4,0.00,prof_address\[5\],regs.write_data\[25\]_reg/SCD
