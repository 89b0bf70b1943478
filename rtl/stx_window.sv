// Prefix window and the lane select registers.
// The window holds P[r] to P[r-24] and shifts once a row when the prefix delivers P[r]. Over the
// next ceil(24 / LANES) cycles every lane takes one candidate a cycle into its select register,
// longest lengths first, so the wide window bus ends here and each lane sees one registered entry.
module stx_window
  import stx_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        sum_valid,
  input  logic [8:0]  sum_row,
  input  logic [8:0]  sum_column,
  input  logic        sum_bank,
  input  logic [SD_WIDTH-1:0] sum_sd,
  input  logic [SQ_WIDTH-1:0] sum_sq,
  input  logic [SK_WIDTH-1:0] sum_sk,
  input  logic [GR_WIDTH-1:0] sum_gr,
  input  logic [SF_WIDTH-1:0] sum_sf,

  output logic [LANES-1:0]                select_valid,
  output logic [LANES-1:0][4:0]           select_length,
  output logic [LANES-1:0][4:0]           select_index,
  output logic [LANES-1:0]                select_zero,
  output logic [LANES-1:0][SD_WIDTH-1:0]  select_top_sd,
  output logic [LANES-1:0][SQ_WIDTH-1:0]  select_top_sq,
  output logic [LANES-1:0][SK_WIDTH-1:0]  select_top_sk,
  output logic [LANES-1:0][GR_WIDTH-1:0]  select_top_gr,
  output logic [LANES-1:0][SD_WIDTH-1:0]  select_bottom_sd,
  output logic [LANES-1:0][SQ_WIDTH-1:0]  select_bottom_sq,
  output logic [LANES-1:0][SK_WIDTH-1:0]  select_bottom_sk,
  output logic [LANES-1:0][GR_WIDTH-1:0]  select_bottom_gr,

  output logic        row_valid,
  output logic [8:0]  row_number,
  output logic [4:0]  row_index,
  output logic [8:0]  row_column,
  output logic        row_bank,
  output logic [SD_WIDTH-1:0] row_sd,
  output logic [SF_WIDTH-1:0] row_sf
);

  localparam int ROW_CYCLES = (MAX_LENGTH + LANES - 1) / LANES;
  localparam int ENTRIES = MAX_LENGTH + 1;

  // Window entries
  // Entry 1 takes zero on row 1, which puts P[0] in place without a cycle of its own.
  logic window_clock;
  logic [SD_WIDTH-1:0] entry_sd [ENTRIES];
  logic [SQ_WIDTH-1:0] entry_sq [ENTRIES];
  logic [SK_WIDTH-1:0] entry_sk [ENTRIES];
  logic [GR_WIDTH-1:0] entry_gr [ENTRIES];
  logic column_start;

  assign column_start = (sum_row == 9'd1);

  stx_clock_gate window_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    entry_sd[0] <= sum_sd;
    entry_sq[0] <= sum_sq;
    entry_sk[0] <= sum_sk;
    entry_gr[0] <= sum_gr;
    entry_sd[1] <= column_start ? '0 : entry_sd[0];
    entry_sq[1] <= column_start ? '0 : entry_sq[0];
    entry_sk[1] <= column_start ? '0 : entry_sk[0];
    entry_gr[1] <= column_start ? '0 : entry_gr[0];
    for (int i = 2; i < ENTRIES; i++) begin
      entry_sd[i] <= entry_sd[i-1];
      entry_sq[i] <= entry_sq[i-1];
      entry_sk[i] <= entry_sk[i-1];
      entry_gr[i] <= entry_gr[i-1];
    end
  end

  // Row registers
  always_ff @(posedge window_clock) begin
    row_number <= sum_row;
    row_column <= sum_column;
    row_bank <= sum_bank;
    row_sf <= sum_sf;
    if (column_start) begin
      row_index <= 5'd1;
    end else if (row_index == 5'(MAX_LENGTH - 1)) begin
      row_index <= '0;
    end else begin
      row_index <= row_index + 5'd1;
    end
  end

  assign row_sd = entry_sd[0];

  // Issue sequence
  logic       issue_active;
  logic [2:0] issue_cycle;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_active <= 1'b0;
      issue_cycle <= '0;
      row_valid <= 1'b0;
    end else begin
      row_valid <= sum_valid;
      if (sum_valid) begin
        issue_active <= 1'b1;
        issue_cycle <= '0;
      end else if (issue_active) begin
        if (issue_cycle == 3'(ROW_CYCLES - 1)) begin
          issue_active <= 1'b0;
        end
        issue_cycle <= issue_cycle + 3'd1;
      end
    end
  end

  // Select registers
  // Lane k takes length k + 1 + (ROW_CYCLES - 1 - c) * LANES in cycle c. A length past 24 only
  // occurs at five lanes, and it reads entry 24 without being valid.
  function automatic int candidate_length(input int k, input int c);
    return k + 1 + (ROW_CYCLES - 1 - c) * LANES;
  endfunction

  function automatic int candidate_entry(input int k, input int c);
    return (candidate_length(k, c) > MAX_LENGTH) ? MAX_LENGTH : candidate_length(k, c);
  endfunction

  logic select_clock;

  stx_clock_gate select_gate (
    .clk         (clk),
    .enable      (issue_active),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  for (genvar k = 0; k < LANES; k++) begin : lane
    logic [4:0] length;
    logic [SD_WIDTH-1:0] bottom_sd;
    logic [SQ_WIDTH-1:0] bottom_sq;
    logic [SK_WIDTH-1:0] bottom_sk;
    logic [GR_WIDTH-1:0] bottom_gr;
    logic [5:0] index_difference;
    logic candidate;

    always_comb begin
      length = '0;
      bottom_sd = '0;
      bottom_sq = '0;
      bottom_sk = '0;
      bottom_gr = '0;
      for (int c = 0; c < ROW_CYCLES; c++) begin
        if (issue_cycle == 3'(c)) begin
          length |= 5'(candidate_length(k, c));
          bottom_sd |= entry_sd[candidate_entry(k, c)];
          bottom_sq |= entry_sq[candidate_entry(k, c)];
          bottom_sk |= entry_sk[candidate_entry(k, c)];
          bottom_gr |= entry_gr[candidate_entry(k, c)];
        end
      end
    end

    assign candidate = issue_active && (length <= 5'(MAX_LENGTH)) && (9'(length) <= row_number);
    assign index_difference = 6'(row_index) - 6'(length);

    always_ff @(posedge clk) begin
      if (reset) begin
        select_valid[k] <= 1'b0;
      end else begin
        select_valid[k] <= candidate;
      end
    end

    always_ff @(posedge select_clock) begin
      select_length[k] <= length;
      select_index[k] <= index_difference[5] ? 5'(index_difference + 6'(MAX_LENGTH)) : index_difference[4:0];
      select_zero[k] <= (9'(length) == row_number);
      select_top_sd[k] <= entry_sd[0];
      select_top_sq[k] <= entry_sq[0];
      select_top_sk[k] <= entry_sk[0];
      select_top_gr[k] <= entry_gr[0];
      select_bottom_sd[k] <= bottom_sd;
      select_bottom_sq[k] <= bottom_sq;
      select_bottom_sk[k] <= bottom_sk;
      select_bottom_gr[k] <= bottom_gr;
    end
  end

endmodule
