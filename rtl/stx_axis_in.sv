// Input stream, framing and frame configuration.
// Every beat is taken into the input register at the pin and decided in the next cycle, when the
// framing rules make it a cell, drop it or discard and count it, and a frame start samples the
// configuration. A cell then waits in the hold register until the DP may take it: one cell every
// ceil(24 / LANES) cycles, a free column bank at row 0, and for the first cell of a frame an empty
// DP, so the new configuration never meets cells of the previous frame.
module stx_axis_in
  import stx_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        reset,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tuser,

  input  logic        cfg_enable,
  input  logic [15:0] cfg_penalty_ground,
  input  logic [15:0] cfg_penalty_object,
  input  logic [15:0] cfg_penalty_sky,
  input  logic [3:0]  cfg_object_shift,
  input  logic [7:0]  cfg_confidence_min,
  input  logic [11:0] cfg_depth_tol,
  input  logic [7:0]  cfg_height_tol,
  input  logic [11:0] cfg_flow_tol,
  input  logic        ctrl_in_reset,

  output logic [31:0] discard_count,
  output logic        frame_active,
  output logic        enable_sampled,
  output logic        cell_waiting,

  input  logic [1:0]  bank_busy,
  input  logic        token_empty,
  input  logic        row_done,

  output logic        cell_valid,
  output logic [31:0] cell_data,
  output logic [7:0]  cell_row,
  output logic [8:0]  cell_column,
  output logic        cell_bank,
  output logic        frame_abort,

  output logic [15:0] frame_penalty_ground,
  output logic [15:0] frame_penalty_object,
  output logic [15:0] frame_penalty_sky,
  output logic [3:0]  frame_object_shift,
  output logic [7:0]  frame_confidence_min,
  output logic [11:0] frame_depth_tol,
  output logic [7:0]  frame_height_tol,
  output logic [11:0] frame_flow_tol,
  output logic        frame_pair,
  output logic [11:0] frame_number
);

  localparam int ROW_CYCLES = (MAX_LENGTH + LANES - 1) / LANES;

  // Input register
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_last;
  logic [1:0]  beat_user;
  logic        accept;

  assign accept = s_axis_tvalid && s_axis_tready;

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_last <= s_axis_tlast;
    beat_user <= s_axis_tuser;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      enable_sampled <= 1'b0;
    end else begin
      beat_valid <= accept;
      enable_sampled <= cfg_enable && !ctrl_in_reset;
    end
  end

  // Framing decision
  logic [7:0] row;
  logic [8:0] column;
  logic       bank;
  logic       frame_start;
  logic       abort_now;
  logic       discard;
  logic       take_cell;
  logic       column_end;
  logic       row_last;

  assign row_last = (row == 8'(ROWS - 1));

  always_comb begin
    frame_start = 1'b0;
    abort_now = 1'b0;
    discard = 1'b0;
    take_cell = 1'b0;
    column_end = 1'b0;
    if (beat_valid) begin
      if (frame_active && beat_user[0]) begin
        abort_now = 1'b1;
      end
      if (!frame_active || beat_user[0]) begin
        if (beat_user[0] && enable_sampled) begin
          frame_start = 1'b1;
          take_cell = 1'b1;
        end else begin
          discard = 1'b1;
        end
      end else if (beat_last != row_last) begin
        abort_now = 1'b1;
      end else begin
        take_cell = 1'b1;
        column_end = beat_last;
      end
    end
  end

  // Frame state
  logic [11:0] frames_started;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_active <= 1'b0;
      row <= '0;
      column <= '0;
      bank <= 1'b0;
      frames_started <= '0;
    end else begin
      if (frame_start) begin
        frame_active <= 1'b1;
        row <= 8'd1;
        column <= '0;
        frames_started <= frames_started + 12'd1;
      end else if (abort_now) begin
        frame_active <= 1'b0;
      end else if (take_cell) begin
        row <= row + 8'd1;
        if (column_end) begin
          column <= column + 9'd1;
          bank <= !bank;
          if (column == 9'(COLUMNS - 1)) begin
            frame_active <= 1'b0;
          end
        end
      end
    end
  end

  // Discard counter
  always_ff @(posedge clk) begin
    if (reset) begin
      discard_count <= '0;
    end else if (discard && (discard_count != '1)) begin
      discard_count <= discard_count + 32'd1;
    end
  end

  // Configuration of the next frame
  logic [15:0] next_penalty_ground;
  logic [15:0] next_penalty_object;
  logic [15:0] next_penalty_sky;
  logic [3:0]  next_object_shift;
  logic [7:0]  next_confidence_min;
  logic [11:0] next_depth_tol;
  logic [7:0]  next_height_tol;
  logic [11:0] next_flow_tol;
  logic        next_pair;
  logic [11:0] next_number;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      next_penalty_ground <= cfg_penalty_ground;
      next_penalty_object <= cfg_penalty_object;
      next_penalty_sky <= cfg_penalty_sky;
      next_object_shift <= cfg_object_shift;
      next_confidence_min <= cfg_confidence_min;
      next_depth_tol <= cfg_depth_tol;
      next_height_tol <= cfg_height_tol;
      next_flow_tol <= cfg_flow_tol;
      next_pair <= beat_user[1];
      next_number <= frames_started;
    end
  end

  // Hold register
  logic hold_valid;
  logic hold_first;
  logic abort_pending;
  logic release_cell;
  logic send_abort;
  logic [3:0] in_flight;
  logic [3:0] pace;
  logic drained;

  // The abort token enters backtrack's queue one cycle after send_abort, so the queue is not empty
  // while frame_abort is high. Two column tokens fill the queue and an abort token holds no bank,
  // so a frame's first cell must not pass in that cycle.
  assign drained = (in_flight == '0) && token_empty && !frame_abort;
  assign send_abort = abort_pending && drained;

  always_comb begin
    release_cell = hold_valid && !cell_valid && (pace == '0);
    if (cell_row == '0 && bank_busy[cell_bank]) begin
      release_cell = 1'b0;
    end
    if (hold_first && (abort_pending || !drained)) begin
      release_cell = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_cell) begin
      cell_data <= beat_data;
      cell_row <= frame_start ? 8'd0 : row;
      cell_column <= frame_start ? 9'd0 : column;
      cell_bank <= bank;
      hold_first <= frame_start;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      cell_valid <= 1'b0;
      abort_pending <= 1'b0;
      frame_abort <= 1'b0;
      pace <= '0;
    end else begin
      cell_valid <= release_cell;
      frame_abort <= send_abort;
      if (abort_now) begin
        abort_pending <= 1'b1;
      end else if (send_abort) begin
        abort_pending <= 1'b0;
      end
      if (take_cell) begin
        hold_valid <= 1'b1;
      end else if (cell_valid) begin
        hold_valid <= 1'b0;
      end
      if (release_cell) begin
        pace <= 4'(ROW_CYCLES - 1);
      end else if (pace != '0) begin
        pace <= pace - 4'd1;
      end
    end
  end

  // Cells in the DP
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else if (cell_valid && !row_done) begin
      in_flight <= in_flight + 4'd1;
    end else if (!cell_valid && row_done) begin
      in_flight <= in_flight - 4'd1;
    end
  end

  // Configuration of the frame in the DP
  always_ff @(posedge clk) begin
    if (cell_valid && hold_first) begin
      frame_penalty_ground <= next_penalty_ground;
      frame_penalty_object <= next_penalty_object;
      frame_penalty_sky <= next_penalty_sky;
      frame_object_shift <= next_object_shift;
      frame_confidence_min <= next_confidence_min;
      frame_depth_tol <= next_depth_tol;
      frame_height_tol <= next_height_tol;
      frame_flow_tol <= next_flow_tol;
      frame_pair <= next_pair;
      frame_number <= next_number;
    end
  end

  // Ready
  // A beat is taken only when the hold register is free in the next cycle, so every beat is decided
  // in the cycle after it was accepted and the configuration is sampled exactly there.
  logic hold_free_next;

  assign hold_free_next = (!take_cell && (!hold_valid || cell_valid)) || release_cell;

  // A frame's last cell can wait here after frame_active has fallen
  assign cell_waiting = hold_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !accept && hold_free_next;
    end
  end

endmodule
