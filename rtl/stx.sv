// stx top level, one flat block on clk_core and clk_ctrl
//
// The core units run on clk_core and stx_regs on clk_ctrl. Paths between the
// two clocks are ordinary synchronous paths, and only the reset state of each
// domain crosses through a two-flop synchronizer.
module stx #(
  parameter int LANES = 3
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_ctrl,
  input  logic        rst_ctrl_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tuser,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        irq,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready
);

  import stx_pkg::*;

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // Resets
  logic core_reset;
  logic ctrl_reset;
  logic core_in_reset;
  logic ctrl_in_reset;

  stx_reset_sync core_reset_sync (
    .clk       (clk_core),
    .reset_n   (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  stx_reset_sync ctrl_reset_sync (
    .clk       (clk_ctrl),
    .reset_n   (rst_ctrl_n),
    .test_mode (test_mode),
    .reset     (ctrl_reset)
  );

  stx_sync2 core_reset_to_ctrl (
    .clk (clk_ctrl),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  stx_sync2 ctrl_reset_to_core (
    .clk (clk_core),
    .d   (ctrl_reset),
    .q   (ctrl_in_reset)
  );

  // Configuration and status
  logic        cfg_enable;
  logic [15:0] cfg_penalty_ground;
  logic [15:0] cfg_penalty_object;
  logic [15:0] cfg_penalty_sky;
  logic [3:0]  cfg_object_shift;
  logic [7:0]  cfg_confidence_min;
  logic [11:0] cfg_depth_tol;
  logic [7:0]  cfg_height_tol;
  logic [11:0] cfg_flow_tol;

  logic        prof_req;
  logic        prof_write;
  logic [7:0]  prof_address;
  logic [31:0] prof_write_data;
  logic [3:0]  prof_write_mask;
  logic        prof_ack;
  logic        prof_error;
  logic [31:0] prof_read_data;

  logic        frame_active;
  logic        cell_waiting;
  logic        core_busy;
  logic        frame_done_event;
  logic        frame_aborted_event;
  logic        labels_exhausted_event;
  logic        slots_exhausted_event;
  logic [31:0] discard_count;
  logic [31:0] frame_count;
  logic [31:0] ungrouped_count;
  logic        irq_level;

  logic        prefix_busy;
  logic        dp_busy;
  logic        backtrack_busy;
  logic        merge_busy;
  logic        objacc_busy;
  logic        axis_out_busy;

  assign core_busy = frame_active | cell_waiting | prefix_busy | dp_busy | backtrack_busy | merge_busy | objacc_busy | axis_out_busy;

  stx_regs #(
    .LANES (LANES)
  ) regs (
    .clk                    (clk_ctrl),
    .reset                  (ctrl_reset),
    .s_axil_awaddr          (s_axil_awaddr),
    .s_axil_awvalid         (s_axil_awvalid),
    .s_axil_awready         (s_axil_awready),
    .s_axil_wdata           (s_axil_wdata),
    .s_axil_wstrb           (s_axil_wstrb),
    .s_axil_wvalid          (s_axil_wvalid),
    .s_axil_wready          (s_axil_wready),
    .s_axil_bresp           (s_axil_bresp),
    .s_axil_bvalid          (s_axil_bvalid),
    .s_axil_bready          (s_axil_bready),
    .s_axil_araddr          (s_axil_araddr),
    .s_axil_arvalid         (s_axil_arvalid),
    .s_axil_arready         (s_axil_arready),
    .s_axil_rdata           (s_axil_rdata),
    .s_axil_rresp           (s_axil_rresp),
    .s_axil_rvalid          (s_axil_rvalid),
    .s_axil_rready          (s_axil_rready),
    .cfg_enable             (cfg_enable),
    .cfg_penalty_ground     (cfg_penalty_ground),
    .cfg_penalty_object     (cfg_penalty_object),
    .cfg_penalty_sky        (cfg_penalty_sky),
    .cfg_object_shift       (cfg_object_shift),
    .cfg_confidence_min     (cfg_confidence_min),
    .cfg_depth_tol          (cfg_depth_tol),
    .cfg_height_tol         (cfg_height_tol),
    .cfg_flow_tol           (cfg_flow_tol),
    .prof_req               (prof_req),
    .prof_write             (prof_write),
    .prof_address           (prof_address),
    .prof_write_data        (prof_write_data),
    .prof_write_mask        (prof_write_mask),
    .prof_ack               (prof_ack),
    .prof_error             (prof_error),
    .prof_read_data         (prof_read_data),
    .frame_active           (frame_active),
    .core_busy              (core_busy),
    .core_in_reset          (core_in_reset),
    .frame_done_event       (frame_done_event),
    .frame_aborted_event    (frame_aborted_event),
    .labels_exhausted_event (labels_exhausted_event),
    .slots_exhausted_event  (slots_exhausted_event),
    .discard_count          (discard_count),
    .frame_count            (frame_count),
    .ungrouped_count        (ungrouped_count),
    .irq_level              (irq_level)
  );

  // Input framing
  logic        enable_sampled;
  logic [1:0]  bank_busy;
  logic        token_empty;
  logic        row_done;
  logic        cell_valid;
  logic [31:0] cell_data;
  logic [7:0]  cell_row;
  logic [8:0]  cell_column;
  logic        cell_bank;
  logic        frame_abort;
  logic [15:0] frame_penalty_ground;
  logic [15:0] frame_penalty_object;
  logic [15:0] frame_penalty_sky;
  logic [3:0]  frame_object_shift;
  logic [7:0]  frame_confidence_min;
  logic [11:0] frame_depth_tol;
  logic [7:0]  frame_height_tol;
  logic [11:0] frame_flow_tol;
  logic        frame_pair;
  logic [11:0] frame_number;

  stx_axis_in #(
    .LANES (LANES)
  ) axis_in (
    .clk                  (clk_core),
    .reset                (core_reset),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tuser         (s_axis_tuser),
    .cfg_enable           (cfg_enable),
    .cfg_penalty_ground   (cfg_penalty_ground),
    .cfg_penalty_object   (cfg_penalty_object),
    .cfg_penalty_sky      (cfg_penalty_sky),
    .cfg_object_shift     (cfg_object_shift),
    .cfg_confidence_min   (cfg_confidence_min),
    .cfg_depth_tol        (cfg_depth_tol),
    .cfg_height_tol       (cfg_height_tol),
    .cfg_flow_tol         (cfg_flow_tol),
    .ctrl_in_reset        (ctrl_in_reset),
    .discard_count        (discard_count),
    .frame_active         (frame_active),
    .enable_sampled       (enable_sampled),
    .cell_waiting         (cell_waiting),
    .bank_busy            (bank_busy),
    .token_empty          (token_empty),
    .row_done             (row_done),
    .cell_valid           (cell_valid),
    .cell_data            (cell_data),
    .cell_row             (cell_row),
    .cell_column          (cell_column),
    .cell_bank            (cell_bank),
    .frame_abort          (frame_abort),
    .frame_penalty_ground (frame_penalty_ground),
    .frame_penalty_object (frame_penalty_object),
    .frame_penalty_sky    (frame_penalty_sky),
    .frame_object_shift   (frame_object_shift),
    .frame_confidence_min (frame_confidence_min),
    .frame_depth_tol      (frame_depth_tol),
    .frame_height_tol     (frame_height_tol),
    .frame_flow_tol       (frame_flow_tol),
    .frame_pair           (frame_pair),
    .frame_number         (frame_number)
  );

  // Prefix sums and profile
  logic                sum_valid;
  logic [8:0]          sum_row;
  logic [8:0]          sum_column;
  logic                sum_bank;
  logic [SD_WIDTH-1:0] sum_sd;
  logic [SQ_WIDTH-1:0] sum_sq;
  logic [SK_WIDTH-1:0] sum_sk;
  logic [GR_WIDTH-1:0] sum_gr;
  logic [SF_WIDTH-1:0] sum_sf;

  stx_prefix prefix (
    .clk                  (clk_core),
    .reset                (core_reset),
    .cell_valid           (cell_valid),
    .cell_data            (cell_data),
    .cell_row             (cell_row),
    .cell_column          (cell_column),
    .cell_bank            (cell_bank),
    .frame_confidence_min (frame_confidence_min),
    .enable_sampled       (enable_sampled),
    .cell_waiting         (cell_waiting),
    .frame_active         (frame_active),
    .ctrl_in_reset        (ctrl_in_reset),
    .prof_req             (prof_req),
    .prof_write           (prof_write),
    .prof_address         (prof_address),
    .prof_write_data      (prof_write_data),
    .prof_write_mask      (prof_write_mask),
    .prof_ack             (prof_ack),
    .prof_error           (prof_error),
    .prof_read_data       (prof_read_data),
    .prefix_busy          (prefix_busy),
    .sum_valid            (sum_valid),
    .sum_row              (sum_row),
    .sum_column           (sum_column),
    .sum_bank             (sum_bank),
    .sum_sd               (sum_sd),
    .sum_sq               (sum_sq),
    .sum_sk               (sum_sk),
    .sum_gr               (sum_gr),
    .sum_sf               (sum_sf)
  );

  // Candidate window
  logic [LANES-1:0]               select_valid;
  logic [LANES-1:0][4:0]          select_length;
  logic [LANES-1:0][4:0]          select_index;
  logic [LANES-1:0]               select_zero;
  logic [LANES-1:0][SD_WIDTH-1:0] select_top_sd;
  logic [LANES-1:0][SQ_WIDTH-1:0] select_top_sq;
  logic [LANES-1:0][SK_WIDTH-1:0] select_top_sk;
  logic [LANES-1:0][GR_WIDTH-1:0] select_top_gr;
  logic [LANES-1:0][SD_WIDTH-1:0] select_bottom_sd;
  logic [LANES-1:0][SQ_WIDTH-1:0] select_bottom_sq;
  logic [LANES-1:0][SK_WIDTH-1:0] select_bottom_sk;
  logic [LANES-1:0][GR_WIDTH-1:0] select_bottom_gr;
  logic                           row_valid;
  logic [8:0]                     row_number;
  logic [4:0]                     row_index;
  logic [8:0]                     row_column;
  logic                           row_bank;
  logic [SD_WIDTH-1:0]            row_sd;
  logic [SF_WIDTH-1:0]            row_sf;

  stx_window #(
    .LANES (LANES)
  ) window (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .sum_valid        (sum_valid),
    .sum_row          (sum_row),
    .sum_column       (sum_column),
    .sum_bank         (sum_bank),
    .sum_sd           (sum_sd),
    .sum_sq           (sum_sq),
    .sum_sk           (sum_sk),
    .sum_gr           (sum_gr),
    .sum_sf           (sum_sf),
    .select_valid     (select_valid),
    .select_length    (select_length),
    .select_index     (select_index),
    .select_zero      (select_zero),
    .select_top_sd    (select_top_sd),
    .select_top_sq    (select_top_sq),
    .select_top_sk    (select_top_sk),
    .select_top_gr    (select_top_gr),
    .select_bottom_sd (select_bottom_sd),
    .select_bottom_sq (select_bottom_sq),
    .select_bottom_sk (select_bottom_sk),
    .select_bottom_gr (select_bottom_gr),
    .row_valid        (row_valid),
    .row_number       (row_number),
    .row_index        (row_index),
    .row_column       (row_column),
    .row_bank         (row_bank),
    .row_sd           (row_sd),
    .row_sf           (row_sf)
  );

  // DP lanes and best cost
  logic        token_valid;
  logic        token_ready;
  logic        token_kind;
  logic        token_bank;
  logic [8:0]  token_column;
  logic        token_first;
  logic        token_last;
  logic        token_pair;
  logic [11:0] token_frame;
  logic [11:0] token_depth_tol;
  logic [7:0]  token_height_tol;
  logic [11:0] token_flow_tol;
  logic        bank_read_enable;
  logic        bank_read_select;
  logic [8:0]  bank_read_address;
  logic [31:0] bank_read_data;
  logic        bank_free;
  logic        bank_free_select;

  stx_dp_best #(
    .LANES (LANES)
  ) dp_best (
    .clk                  (clk_core),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .select_valid         (select_valid),
    .select_length        (select_length),
    .select_index         (select_index),
    .select_zero          (select_zero),
    .select_top_sd        (select_top_sd),
    .select_top_sq        (select_top_sq),
    .select_top_sk        (select_top_sk),
    .select_top_gr        (select_top_gr),
    .select_bottom_sd     (select_bottom_sd),
    .select_bottom_sq     (select_bottom_sq),
    .select_bottom_sk     (select_bottom_sk),
    .select_bottom_gr     (select_bottom_gr),
    .row_valid            (row_valid),
    .row_number           (row_number),
    .row_index            (row_index),
    .row_column           (row_column),
    .row_bank             (row_bank),
    .row_sd               (row_sd),
    .row_sf               (row_sf),
    .frame_penalty_ground (frame_penalty_ground),
    .frame_penalty_object (frame_penalty_object),
    .frame_penalty_sky    (frame_penalty_sky),
    .frame_object_shift   (frame_object_shift),
    .frame_depth_tol      (frame_depth_tol),
    .frame_height_tol     (frame_height_tol),
    .frame_flow_tol       (frame_flow_tol),
    .frame_pair           (frame_pair),
    .frame_number         (frame_number),
    .frame_abort          (frame_abort),
    .token_valid          (token_valid),
    .token_ready          (token_ready),
    .token_kind           (token_kind),
    .token_bank           (token_bank),
    .token_column         (token_column),
    .token_first          (token_first),
    .token_last           (token_last),
    .token_pair           (token_pair),
    .token_frame          (token_frame),
    .token_depth_tol      (token_depth_tol),
    .token_height_tol     (token_height_tol),
    .token_flow_tol       (token_flow_tol),
    .bank_free            (bank_free),
    .bank_free_select     (bank_free_select),
    .bank_read_enable     (bank_read_enable),
    .bank_read_select     (bank_read_select),
    .bank_read_address    (bank_read_address),
    .bank_read_data       (bank_read_data),
    .row_done             (row_done),
    .bank_busy            (bank_busy),
    .token_empty          (token_empty),
    .dp_busy              (dp_busy)
  );

  // Backtrack
  logic        backtrack_valid;
  logic        backtrack_ready;
  logic [1:0]  backtrack_kind;
  logic [1:0]  backtrack_class;
  logic [7:0]  backtrack_bottom;
  logic [7:0]  backtrack_top;
  logic [11:0] backtrack_depth;
  logic [11:0] backtrack_flow;
  logic [8:0]  backtrack_column;
  logic        backtrack_last;
  logic        backtrack_pair;
  logic [11:0] backtrack_frame;
  logic [11:0] backtrack_depth_tol;
  logic [7:0]  backtrack_height_tol;
  logic [11:0] backtrack_flow_tol;

  stx_backtrack backtrack (
    .clk                  (clk_core),
    .reset                (core_reset),
    .token_valid          (token_valid),
    .token_ready          (token_ready),
    .token_kind           (token_kind),
    .token_bank           (token_bank),
    .token_column         (token_column),
    .token_first          (token_first),
    .token_last           (token_last),
    .token_pair           (token_pair),
    .token_frame          (token_frame),
    .token_depth_tol      (token_depth_tol),
    .token_height_tol     (token_height_tol),
    .token_flow_tol       (token_flow_tol),
    .bank_read_enable     (bank_read_enable),
    .bank_read_select     (bank_read_select),
    .bank_read_address    (bank_read_address),
    .bank_read_data       (bank_read_data),
    .bank_free            (bank_free),
    .bank_free_select     (bank_free_select),
    .backtrack_valid      (backtrack_valid),
    .backtrack_ready      (backtrack_ready),
    .backtrack_kind       (backtrack_kind),
    .backtrack_class      (backtrack_class),
    .backtrack_bottom     (backtrack_bottom),
    .backtrack_top        (backtrack_top),
    .backtrack_depth      (backtrack_depth),
    .backtrack_flow       (backtrack_flow),
    .backtrack_column     (backtrack_column),
    .backtrack_last       (backtrack_last),
    .backtrack_pair       (backtrack_pair),
    .backtrack_frame      (backtrack_frame),
    .backtrack_depth_tol  (backtrack_depth_tol),
    .backtrack_height_tol (backtrack_height_tol),
    .backtrack_flow_tol   (backtrack_flow_tol),
    .backtrack_busy       (backtrack_busy)
  );

  // Merge
  logic        cmd_valid;
  logic        cmd_ready;
  logic [2:0]  cmd_op;
  logic [7:0]  cmd_slot;
  logic [7:0]  cmd_source_slot;
  logic [8:0]  cmd_column;
  logic [7:0]  cmd_bottom;
  logic [7:0]  cmd_top;
  logic [11:0] cmd_depth;
  logic [11:0] cmd_flow;
  logic [63:0] cmd_trailer;
  logic        stixel_valid;
  logic        stixel_ready;
  logic        stixel_end;
  logic [63:0] stixel_record;

  stx_merge merge (
    .clk                    (clk_core),
    .reset                  (core_reset),
    .backtrack_valid        (backtrack_valid),
    .backtrack_ready        (backtrack_ready),
    .backtrack_kind         (backtrack_kind),
    .backtrack_class        (backtrack_class),
    .backtrack_bottom       (backtrack_bottom),
    .backtrack_top          (backtrack_top),
    .backtrack_depth        (backtrack_depth),
    .backtrack_flow         (backtrack_flow),
    .backtrack_column       (backtrack_column),
    .backtrack_last         (backtrack_last),
    .backtrack_pair         (backtrack_pair),
    .backtrack_frame        (backtrack_frame),
    .backtrack_depth_tol    (backtrack_depth_tol),
    .backtrack_height_tol   (backtrack_height_tol),
    .backtrack_flow_tol     (backtrack_flow_tol),
    .cmd_valid              (cmd_valid),
    .cmd_ready              (cmd_ready),
    .cmd_op                 (cmd_op),
    .cmd_slot               (cmd_slot),
    .cmd_source_slot        (cmd_source_slot),
    .cmd_column             (cmd_column),
    .cmd_bottom             (cmd_bottom),
    .cmd_top                (cmd_top),
    .cmd_depth              (cmd_depth),
    .cmd_flow               (cmd_flow),
    .cmd_trailer            (cmd_trailer),
    .stixel_valid           (stixel_valid),
    .stixel_ready           (stixel_ready),
    .stixel_end             (stixel_end),
    .stixel_record          (stixel_record),
    .labels_exhausted_event (labels_exhausted_event),
    .slots_exhausted_event  (slots_exhausted_event),
    .ungrouped_count        (ungrouped_count),
    .merge_busy             (merge_busy)
  );

  // Object accumulator
  logic        object_valid;
  logic        object_ready;
  logic        object_trailer;
  logic [63:0] object_record;

  stx_objacc objacc (
    .clk             (clk_core),
    .reset           (core_reset),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_op          (cmd_op),
    .cmd_slot        (cmd_slot),
    .cmd_source_slot (cmd_source_slot),
    .cmd_column      (cmd_column),
    .cmd_bottom      (cmd_bottom),
    .cmd_top         (cmd_top),
    .cmd_depth       (cmd_depth),
    .cmd_flow        (cmd_flow),
    .cmd_trailer     (cmd_trailer),
    .object_valid    (object_valid),
    .object_ready    (object_ready),
    .object_trailer  (object_trailer),
    .object_record   (object_record),
    .objacc_busy     (objacc_busy)
  );

  // Output stream
  stx_axis_out axis_out (
    .clk                 (clk_core),
    .reset               (core_reset),
    .stixel_valid        (stixel_valid),
    .stixel_ready        (stixel_ready),
    .stixel_end          (stixel_end),
    .stixel_record       (stixel_record),
    .object_valid        (object_valid),
    .object_ready        (object_ready),
    .object_trailer      (object_trailer),
    .object_record       (object_record),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .m_axis_tlast        (m_axis_tlast),
    .irq_level           (irq_level),
    .irq                 (irq),
    .frame_done_event    (frame_done_event),
    .frame_aborted_event (frame_aborted_event),
    .frame_count         (frame_count),
    .axis_out_busy       (axis_out_busy)
  );

endmodule
