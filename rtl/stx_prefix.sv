// Cell terms and the five running sums, and software access to the profile SRAM.
// Each cell reads its row's profile word while its disparity is masked and squared, so the residual
// can be formed when the word arrives two cycles later, and the sums are updated one cycle after
// that. Profile requests from the control domain are decided in a single cycle and performed only
// while the input is idle, so they never meet a cell read on the SRAM port.
module stx_prefix
  import stx_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        cell_valid,
  input  logic [31:0] cell_data,
  input  logic [7:0]  cell_row,
  input  logic [8:0]  cell_column,
  input  logic        cell_bank,
  input  logic [7:0]  frame_confidence_min,

  input  logic        enable_sampled,
  input  logic        frame_active,
  input  logic        cell_waiting,
  input  logic        ctrl_in_reset,
  input  logic        prof_req,
  input  logic        prof_write,
  input  logic [7:0]  prof_address,
  input  logic [31:0] prof_write_data,
  input  logic [3:0]  prof_write_mask,
  output logic        prof_ack,
  output logic        prof_error,
  output logic [31:0] prof_read_data,

  output logic        prefix_busy,

  output logic        sum_valid,
  output logic [8:0]  sum_row,
  output logic [8:0]  sum_column,
  output logic        sum_bank,
  output logic [SD_WIDTH-1:0] sum_sd,
  output logic [SQ_WIDTH-1:0] sum_sq,
  output logic [SK_WIDTH-1:0] sum_sk,
  output logic [GR_WIDTH-1:0] sum_gr,
  output logic [SF_WIDTH-1:0] sum_sf
);

  // Stage valids
  logic [3:0] stage_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      sum_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], cell_valid};
      sum_valid <= stage_valid[3];
    end
  end

  assign prefix_busy = cell_valid || (stage_valid != '0) || sum_valid;

  // Row, column and bank of each stage
  logic [7:0] stage_row [4];
  logic [8:0] stage_column [4];
  logic       stage_bank [4];

  always_ff @(posedge clk) begin
    stage_row[0] <= cell_row;
    stage_column[0] <= cell_column;
    stage_bank[0] <= cell_bank;
    for (int i = 1; i < 4; i++) begin
      stage_row[i] <= stage_row[i-1];
      stage_column[i] <= stage_column[i-1];
      stage_bank[i] <= stage_bank[i-1];
    end
  end

  // Stage 1: confidence test
  logic [11:0] raw_disparity;
  logic [7:0]  raw_confidence;
  logic [11:0] raw_flow;
  logic        confident;

  always_ff @(posedge clk) begin
    raw_disparity <= cell_data[11:0];
    raw_confidence <= cell_data[19:12];
    raw_flow <= cell_data[31:20];
  end

  assign confident = (raw_confidence >= frame_confidence_min);

  // Stage 2: masked terms and the halves of the square
  logic [11:0] disparity [3];
  logic [11:0] flow [3];
  logic [9:0]  sky [3];
  logic [17:0] square_low;
  logic [17:0] square_high;

  always_ff @(posedge clk) begin
    disparity[0] <= confident ? raw_disparity : 12'd0;
    flow[0] <= confident ? raw_flow : 12'd0;
    sky[0] <= confident ? raw_disparity[11:2] : 10'd0;
    for (int i = 1; i < 3; i++) begin
      disparity[i] <= disparity[i-1];
      flow[i] <= flow[i-1];
      sky[i] <= sky[i-1];
    end
  end

  always_ff @(posedge clk) begin
    square_low <= disparity[0] * disparity[0][5:0];
    square_high <= disparity[0] * disparity[0][11:6];
  end

  // Stage 3: square
  logic [23:0] square;

  always_ff @(posedge clk) begin
    square <= 24'(square_low) + (24'(square_high) << 6);
  end

  // Stage 3: residual against the profile word
  logic [31:0] profile_word;
  logic [11:0] ground;
  logic [7:0]  tolerance;
  logic [12:0] distance;
  logic [12:0] excess;
  logic [11:0] residual;

  assign ground = profile_word[11:0];
  assign tolerance = profile_word[19:12];
  assign distance = (disparity[1] >= ground) ? 13'(disparity[1] - ground) : 13'(ground - disparity[1]);
  assign excess = distance - 13'(tolerance);

  always_ff @(posedge clk) begin
    residual <= excess[12] ? 12'd0 : excess[11:0];
  end

  // Running sums
  // Row 0 loads its own terms, which is P[1] = P[0] + x[0] with P[0] = 0.
  logic restart;

  assign restart = (stage_row[3] == 8'd0);

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      sum_sd <= (restart ? '0 : sum_sd) + SD_WIDTH'(disparity[2]);
      sum_sq <= (restart ? '0 : sum_sq) + SQ_WIDTH'(square);
      sum_sk <= (restart ? '0 : sum_sk) + SK_WIDTH'(sky[2]);
      sum_gr <= (restart ? '0 : sum_gr) + GR_WIDTH'(residual);
      sum_sf <= (restart ? '0 : sum_sf) + SF_WIDTH'(signed'(flow[2]));
      sum_row <= 9'(stage_row[3]) + 9'd1;
      sum_column <= stage_column[3];
      sum_bank <= stage_bank[3];
    end
  end

  // Profile requests
  // A request is decided once while prof_ack is low, and an accepted one waits for the SRAM read
  // latency before it is answered, so that reads and writes are answered alike.
  logic       request_open;
  logic       request_allowed;
  logic [2:0] access_stage;
  logic       access_write;

  assign request_open = prof_req && !prof_ack && (access_stage == '0) && !ctrl_in_reset;
  assign request_allowed = !enable_sampled && !frame_active && !cell_waiting && !prefix_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      prof_ack <= 1'b0;
      prof_error <= 1'b0;
      prof_read_data <= '0;
      access_stage <= '0;
      access_write <= 1'b0;
    end else begin
      access_stage <= {access_stage[1:0], request_open && request_allowed};
      if (request_open) begin
        access_write <= prof_write;
      end
      if (request_open && !request_allowed) begin
        prof_ack <= 1'b1;
        prof_error <= 1'b1;
        prof_read_data <= '0;
      end else if (access_stage[2]) begin
        prof_ack <= 1'b1;
        prof_error <= 1'b0;
        prof_read_data <= access_write ? 32'd0 : profile_word;
      end else if (!prof_req) begin
        prof_ack <= 1'b0;
      end
    end
  end

  // Profile SRAM port
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_write_data;
  logic [3:0]  memory_write_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= cell_valid || (request_open && request_allowed);
      memory_write <= request_open && request_allowed && prof_write;
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= cell_valid ? cell_row : prof_address;
    memory_write_data <= prof_write_data;
    memory_write_mask <= prof_write_mask;
  end

  stx_sram_256x32 profile (
    .clk        (clk),
    .reset      (reset),
    .enable     (memory_enable),
    .write      (memory_write),
    .write_mask (memory_write_mask),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (profile_word)
  );

endmodule
