// Best costs, backpointers and the column banks.
// The lanes hand over one candidate each a cycle. We add C[r-L] from the 24-entry history, take
// the minimum over the lanes and over the cycles of the row, and in the cycle after the row's
// last candidates write C[r] into the history and the backpointer and sums into the column bank.
// The add and the minimum form the two-cycle loop that row r + 1 waits on. A completed column,
// or an abort from the input, becomes a token for backtrack.
module stx_dp_best
  import stx_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [LANES-1:0]                select_valid,
  input  logic [LANES-1:0][4:0]           select_length,
  input  logic [LANES-1:0][4:0]           select_index,
  input  logic [LANES-1:0]                select_zero,
  input  logic [LANES-1:0][SD_WIDTH-1:0]  select_top_sd,
  input  logic [LANES-1:0][SQ_WIDTH-1:0]  select_top_sq,
  input  logic [LANES-1:0][SK_WIDTH-1:0]  select_top_sk,
  input  logic [LANES-1:0][GR_WIDTH-1:0]  select_top_gr,
  input  logic [LANES-1:0][SD_WIDTH-1:0]  select_bottom_sd,
  input  logic [LANES-1:0][SQ_WIDTH-1:0]  select_bottom_sq,
  input  logic [LANES-1:0][SK_WIDTH-1:0]  select_bottom_sk,
  input  logic [LANES-1:0][GR_WIDTH-1:0]  select_bottom_gr,

  input  logic        row_valid,
  input  logic [8:0]  row_number,
  input  logic [4:0]  row_index,
  input  logic [8:0]  row_column,
  input  logic        row_bank,
  input  logic [SD_WIDTH-1:0] row_sd,
  input  logic [SF_WIDTH-1:0] row_sf,

  input  logic [15:0] frame_penalty_ground,
  input  logic [15:0] frame_penalty_object,
  input  logic [15:0] frame_penalty_sky,
  input  logic [3:0]  frame_object_shift,
  input  logic [11:0] frame_depth_tol,
  input  logic [7:0]  frame_height_tol,
  input  logic [11:0] frame_flow_tol,
  input  logic        frame_pair,
  input  logic [11:0] frame_number,
  input  logic        frame_abort,

  output logic        token_valid,
  input  logic        token_ready,
  output logic        token_kind,
  output logic        token_bank,
  output logic [8:0]  token_column,
  output logic        token_first,
  output logic        token_last,
  output logic        token_pair,
  output logic [11:0] token_frame,
  output logic [11:0] token_depth_tol,
  output logic [7:0]  token_height_tol,
  output logic [11:0] token_flow_tol,

  input  logic        bank_free,
  input  logic        bank_free_select,
  input  logic        bank_read_enable,
  input  logic        bank_read_select,
  input  logic [8:0]  bank_read_address,
  output logic [31:0] bank_read_data,

  output logic        row_done,
  output logic [1:0]  bank_busy,
  output logic        token_empty,
  output logic        dp_busy
);

  localparam int CANDIDATES = LANES + 1;

  // Lanes
  logic [LANES-1:0]                          cost_valid;
  logic [LANES-1:0][4:0]                     cost_length;
  logic [LANES-1:0][4:0]                     cost_index;
  logic [LANES-1:0]                          cost_zero;
  logic [LANES-1:0][1:0]                     cost_class;
  logic [LANES-1:0][SEGMENT_COST_WIDTH-1:0]  cost_value;

  for (genvar k = 0; k < LANES; k++) begin : lane
    stx_dp_lane lane (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (scan_en),
      .select_valid         (select_valid[k]),
      .select_length        (select_length[k]),
      .select_index         (select_index[k]),
      .select_zero          (select_zero[k]),
      .select_top_sd        (select_top_sd[k]),
      .select_top_sq        (select_top_sq[k]),
      .select_top_sk        (select_top_sk[k]),
      .select_top_gr        (select_top_gr[k]),
      .select_bottom_sd     (select_bottom_sd[k]),
      .select_bottom_sq     (select_bottom_sq[k]),
      .select_bottom_sk     (select_bottom_sk[k]),
      .select_bottom_gr     (select_bottom_gr[k]),
      .frame_penalty_ground (frame_penalty_ground),
      .frame_penalty_object (frame_penalty_object),
      .frame_penalty_sky    (frame_penalty_sky),
      .frame_object_shift   (frame_object_shift),
      .cost_valid           (cost_valid[k]),
      .cost_length          (cost_length[k]),
      .cost_index           (cost_index[k]),
      .cost_zero            (cost_zero[k]),
      .cost_class           (cost_class[k]),
      .cost_value           (cost_value[k])
    );
  end

  // Rows in flight
  // At most four rows sit between the window and the bank write at any lane count.
  typedef struct packed {
    logic [8:0]          number;
    logic [4:0]          index;
    logic [8:0]          column;
    logic                bank;
    logic [SD_WIDTH-1:0] sd;
    logic [SF_WIDTH-1:0] sf;
  } row_t;

  row_t       row_slot [4];
  row_t       row_head;
  logic [2:0] row_write_pointer;
  logic [2:0] row_read_pointer;
  logic       row_pop;

  always_ff @(posedge clk) begin
    if (row_valid) begin
      row_slot[row_write_pointer[1:0]] <= '{row_number, row_index, row_column, row_bank, row_sd, row_sf};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_write_pointer <= '0;
      row_read_pointer <= '0;
    end else begin
      if (row_valid) begin
        row_write_pointer <= row_write_pointer + 3'd1;
      end
      if (row_pop) begin
        row_read_pointer <= row_read_pointer + 3'd1;
      end
    end
  end

  assign row_head = row_slot[row_read_pointer[1:0]];

  // Best-cost history
  // Each entry has its own clock gate and is written once a row, when C[r] sits in the minimum
  // register. Row r + 1 first reads it R - 1 cycles later, so no bypass is needed.
  logic [TOTAL_COST_WIDTH-1:0] history [MAX_LENGTH];
  logic [TOTAL_COST_WIDTH-1:0] best_total;
  logic [1:0] best_class;
  logic [4:0] best_length;
  logic       best_valid;
  logic       row_finished;

  for (genvar e = 0; e < MAX_LENGTH; e++) begin : entry
    logic entry_clock;

    stx_clock_gate gate (
      .clk         (clk),
      .enable      (row_finished && (row_head.index == 5'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [TOTAL_COST_WIDTH-1:0] value;

    always_ff @(posedge entry_clock) begin
      value <= best_total;
    end

    assign history[e] = value;
  end

  // Add stage
  logic [LANES-1:0]                        add_valid;
  logic [LANES-1:0][TOTAL_COST_WIDTH-1:0]  add_total;
  logic [LANES-1:0][1:0]                   add_class;
  logic [LANES-1:0][4:0]                   add_length;
  logic                                    add_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= '0;
      add_last <= 1'b0;
    end else begin
      add_valid <= cost_valid;
      add_last <= cost_valid[0] && (cost_length[0] == 5'd1);
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : add
    logic [TOTAL_COST_WIDTH-1:0] prior;

    assign prior = cost_zero[k] ? '0 : history[cost_index[k]];

    always_ff @(posedge clk) begin
      add_total[k] <= prior + TOTAL_COST_WIDTH'(cost_value[k]);
      add_class[k] <= cost_class[k];
      add_length[k] <= cost_length[k];
    end
  end

  // Minimum stage
  // Every pair is compared at once and the winner drives a one-hot select, which keeps the stage
  // at one comparator deep for six lanes. Ties go to the shorter length: the lower lane within a
  // cycle, and the later cycle against the running minimum.
  logic [CANDIDATES-1:0]                        candidate_valid;
  logic [CANDIDATES-1:0][TOTAL_COST_WIDTH-1:0]  candidate_total;
  logic [CANDIDATES-1:0][1:0]                   candidate_class;
  logic [CANDIDATES-1:0][4:0]                   candidate_length;
  logic [CANDIDATES-1:0][CANDIDATES-1:0]        beats;
  logic [CANDIDATES-1:0]                        winner;
  logic [TOTAL_COST_WIDTH-1:0]                  winner_total;
  logic [1:0]                                   winner_class;
  logic [4:0]                                   winner_length;

  assign candidate_valid = {best_valid && !row_finished, add_valid};
  assign candidate_total = {best_total, add_total};
  assign candidate_class = {best_class, add_class};
  assign candidate_length = {best_length, add_length};

  for (genvar i = 0; i < CANDIDATES; i++) begin : pair
    for (genvar j = 0; j < CANDIDATES; j++) begin : against
      if (i < j) begin : lower
        assign beats[i][j] = candidate_valid[i] && (!candidate_valid[j] || candidate_total[i] <= candidate_total[j]);
      end else if (i > j) begin : higher
        assign beats[i][j] = !beats[j][i];
      end else begin : self
        assign beats[i][j] = 1'b1;
      end
    end

    assign winner[i] = &beats[i];
  end

  always_comb begin
    winner_total = '0;
    winner_class = '0;
    winner_length = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      winner_total |= winner[i] ? candidate_total[i] : '0;
      winner_class |= winner[i] ? candidate_class[i] : '0;
      winner_length |= winner[i] ? candidate_length[i] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      best_valid <= 1'b0;
      row_finished <= 1'b0;
    end else begin
      best_valid <= (candidate_valid != '0);
      row_finished <= add_last;
    end
  end

  always_ff @(posedge clk) begin
    best_total <= winner_total;
    best_class <= winner_class;
    best_length <= winner_length;
  end

  // Column bank writes
  // Word 2(r-1) holds the backpointer and SD[r], word 2(r-1)+1 holds SF[r].
  logic        write_valid;
  logic        write_second;
  logic        write_bank;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  assign row_pop = write_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_second <= 1'b0;
      row_done <= 1'b0;
    end else begin
      write_valid <= row_finished || write_second;
      write_second <= row_finished;
      row_done <= write_second;
    end
  end

  always_ff @(posedge clk) begin
    if (row_finished) begin
      write_bank <= row_head.bank;
      write_address <= {8'(row_head.number - 9'd1), 1'b0};
      write_data <= {5'b0, best_class, best_length, row_head.sd};
    end else if (write_second) begin
      write_address <= {write_address[8:1], 1'b1};
      write_data <= {12'b0, row_head.sf};
    end
  end

  // Column banks
  // A bank takes the DP write when there is one, else the backtrack read. Backtrack only reads a
  // busy bank and the DP never writes one, so the two never meet on the same bank.
  logic [31:0] bank_data [2];
  logic        read_select_late [2];

  for (genvar b = 0; b < 2; b++) begin : bank
    logic dp_access;

    assign dp_access = write_valid && (write_bank == 1'(b));

    stx_sram_512x32 memory (
      .clk        (clk),
      .reset      (reset),
      .enable     (dp_access || (bank_read_enable && bank_read_select == 1'(b))),
      .write      (dp_access),
      .write_mask (4'hF),
      .address    (dp_access ? write_address : bank_read_address),
      .write_data (write_data),
      .read_data  (bank_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_select_late[0] <= 1'b0;
      read_select_late[1] <= 1'b0;
    end else begin
      if (bank_read_enable) begin
        read_select_late[0] <= bank_read_select;
      end
      read_select_late[1] <= read_select_late[0];
    end
  end

  assign bank_read_data = read_select_late[1] ? bank_data[1] : bank_data[0];

  // Tokens
  typedef struct packed {
    logic        kind;
    logic        bank;
    logic [8:0]  column;
    logic        first;
    logic        last;
    logic        pair;
    logic [11:0] frame;
    logic [11:0] depth_tol;
    logic [7:0]  height_tol;
    logic [11:0] flow_tol;
  } token_t;

  token_t token_head;
  token_t token_spare;
  token_t token_new;
  logic   spare_valid;
  logic   column_complete;
  logic   token_push;
  logic   token_pop;

  assign column_complete = write_second && (row_head.number == 9'(ROWS));
  assign token_push = column_complete || frame_abort;
  assign token_pop = token_valid && token_ready;

  always_comb begin
    token_new.kind = frame_abort;
    token_new.bank = frame_abort ? 1'b0 : row_head.bank;
    token_new.column = frame_abort ? 9'd0 : row_head.column;
    token_new.first = !frame_abort && (row_head.column == 9'd0);
    token_new.last = !frame_abort && (row_head.column == 9'(COLUMNS - 1));
    token_new.pair = frame_pair;
    token_new.frame = frame_number;
    token_new.depth_tol = frame_depth_tol;
    token_new.height_tol = frame_height_tol;
    token_new.flow_tol = frame_flow_tol;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (token_pop) begin
        token_valid <= spare_valid || token_push;
        spare_valid <= spare_valid && token_push;
      end else if (token_push) begin
        token_valid <= 1'b1;
        spare_valid <= token_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_pop && spare_valid) begin
      token_head <= token_spare;
    end else if (token_push && (!token_valid || token_pop)) begin
      token_head <= token_new;
    end
    if (token_push && token_valid && !(token_pop && !spare_valid)) begin
      token_spare <= token_new;
    end
  end

  assign token_kind = token_head.kind;
  assign token_bank = token_head.bank;
  assign token_column = token_head.column;
  assign token_first = token_head.first;
  assign token_last = token_head.last;
  assign token_pair = token_head.pair;
  assign token_frame = token_head.frame;
  assign token_depth_tol = token_head.depth_tol;
  assign token_height_tol = token_head.height_tol;
  assign token_flow_tol = token_head.flow_tol;
  assign token_empty = !token_valid;

  // Bank state
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_busy <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (column_complete && row_head.bank == 1'(b)) begin
          bank_busy[b] <= 1'b1;
        end else if (bank_free && bank_free_select == 1'(b)) begin
          bank_busy[b] <= 1'b0;
        end
      end
    end
  end

  assign dp_busy = row_valid || (row_write_pointer != row_read_pointer) || write_valid || (bank_busy != '0) || token_valid;

endmodule
