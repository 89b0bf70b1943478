// Backtrack.
// We walk the backpointers of a finished column from row 256 down to row 0, reading the two bank words
// of every row on the path, and emit one stixel per step, top first, followed by a column-end marker.
// Each step takes three cycles because the next row address needs the length from the word just read.
// The mean depth and flow are formed by a two-stage multiply into a small queue towards merge, and a
// step only starts when the queue has room for its stixel, so the pipeline itself never stalls.
module stx_backtrack
  import stx_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        token_valid,
  output logic        token_ready,
  input  logic        token_kind,
  input  logic        token_bank,
  input  logic [8:0]  token_column,
  input  logic        token_first,
  input  logic        token_last,
  input  logic        token_pair,
  input  logic [11:0] token_frame,
  input  logic [11:0] token_depth_tol,
  input  logic [7:0]  token_height_tol,
  input  logic [11:0] token_flow_tol,

  output logic        bank_read_enable,
  output logic        bank_read_select,
  output logic [8:0]  bank_read_address,
  input  logic [31:0] bank_read_data,
  output logic        bank_free,
  output logic        bank_free_select,

  output logic        backtrack_valid,
  input  logic        backtrack_ready,
  output logic [1:0]  backtrack_kind,
  output logic [1:0]  backtrack_class,
  output logic [7:0]  backtrack_bottom,
  output logic [7:0]  backtrack_top,
  output logic [11:0] backtrack_depth,
  output logic [11:0] backtrack_flow,
  output logic [8:0]  backtrack_column,
  output logic        backtrack_last,
  output logic        backtrack_pair,
  output logic [11:0] backtrack_frame,
  output logic [11:0] backtrack_depth_tol,
  output logic [7:0]  backtrack_height_tol,
  output logic [11:0] backtrack_flow_tol,

  output logic        backtrack_busy
);

  localparam logic [1:0] ITEM_STIXEL = 2'd0;
  localparam logic [1:0] ITEM_COLUMN_END = 2'd1;
  localparam logic [1:0] ITEM_ABORT = 2'd2;

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_SUM,
    WALK_FLOW,
    WALK_GAP,
    WALK_MARK,
    WALK_ABORT
  } walk_state_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  class_code;
    logic [7:0]  bottom;
    logic [7:0]  top;
    logic [11:0] depth;
    logic [11:0] flow;
  } item_t;

  walk_state_t walk_state;

  logic       token_accept;
  logic       queue_pop;
  logic [2:0] reserved;
  logic       credit;
  logic       first_fetch;
  logic       have_upper;
  logic [8:0] row;

  assign token_ready = (walk_state == WALK_IDLE) && (reserved == '0);
  assign token_accept = token_valid && token_ready;
  assign credit = (reserved < 3'(QUEUE_DEPTH));
  assign backtrack_busy = (walk_state != WALK_IDLE) || (reserved != '0);

  // Column token fields
  // These stay valid towards merge for the whole column, because the next token is taken only once the
  // queue is empty.
  logic column_bank;

  always_ff @(posedge clk) begin
    if (token_accept) begin
      column_bank <= token_bank;
      backtrack_column <= token_column;
      backtrack_last <= token_last;
      backtrack_pair <= token_pair;
      backtrack_frame <= token_frame;
      backtrack_depth_tol <= token_depth_tol;
      backtrack_height_tol <= token_height_tol;
      backtrack_flow_tol <= token_flow_tol;
    end
  end

  // Read tags
  // A tag follows each bank read by two cycles, so it is valid in the cycle that the word sits in the
  // capture register. The zero tag stands for row 0, whose sums are 0 and which is never read.
  logic tag_valid [3];
  logic tag_flow [3];
  logic tag_zero [3];
  logic sum_arrives;
  logic flow_arrives;
  logic [31:0] word;

  assign sum_arrives = tag_valid[2] && !tag_flow[2];
  assign flow_arrives = tag_valid[2] && tag_flow[2];
  assign word = tag_zero[2] ? 32'd0 : bank_read_data;

  // Next row on the path
  // The length is taken straight from the capture register so that a step takes three cycles.
  logic [4:0] word_length;
  logic [8:0] fetch_row;
  logic [7:0] fetch_index;

  assign word_length = word[24:20];
  assign fetch_row = sum_arrives ? (row - 9'(word_length)) : row;
  assign fetch_index = 8'(fetch_row - 9'd1);

  // Walk
  logic issue;
  logic insert_marker;

  always_comb begin
    issue = 1'b0;
    insert_marker = 1'b0;
    case (walk_state)
      WALK_SUM: begin
        issue = first_fetch || credit;
      end
      WALK_MARK: begin
        insert_marker = !tag_valid[1] && !tag_valid[2] && credit;
      end
      WALK_ABORT: begin
        insert_marker = credit;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_state <= WALK_IDLE;
      bank_read_enable <= 1'b0;
      bank_read_select <= 1'b0;
      bank_free <= 1'b0;
      bank_free_select <= 1'b0;
      first_fetch <= 1'b0;
      tag_valid[0] <= 1'b0;
      tag_flow[0] <= 1'b0;
      tag_zero[0] <= 1'b0;
    end else begin
      bank_read_enable <= 1'b0;
      bank_free <= 1'b0;
      tag_valid[0] <= 1'b0;

      case (walk_state)
        WALK_IDLE: begin
          if (token_accept) begin
            bank_read_select <= token_bank;
            first_fetch <= 1'b1;
            if (token_kind) begin
              walk_state <= WALK_ABORT;
            end else begin
              walk_state <= WALK_SUM;
            end
          end
        end

        WALK_SUM: begin
          if (issue) begin
            first_fetch <= 1'b0;
            bank_read_enable <= (fetch_row != '0);
            bank_read_address <= {fetch_index, 1'b0};
            tag_valid[0] <= 1'b1;
            tag_flow[0] <= 1'b0;
            tag_zero[0] <= (fetch_row == '0);
            walk_state <= WALK_FLOW;
          end
        end

        WALK_FLOW: begin
          bank_read_enable <= !tag_zero[0];
          bank_read_address <= {bank_read_address[8:1], 1'b1};
          tag_valid[0] <= 1'b1;
          tag_flow[0] <= 1'b1;
          walk_state <= WALK_GAP;
        end

        WALK_GAP: begin
          if (tag_zero[0]) begin
            walk_state <= WALK_MARK;
          end else begin
            walk_state <= WALK_SUM;
          end
        end

        WALK_MARK: begin
          if (insert_marker) begin
            bank_free <= 1'b1;
            bank_free_select <= column_bank;
            walk_state <= WALK_IDLE;
          end
        end

        WALK_ABORT: begin
          if (insert_marker) begin
            walk_state <= WALK_IDLE;
          end
        end

        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid[1] <= 1'b0;
      tag_valid[2] <= 1'b0;
    end else begin
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
    end
    tag_flow[1] <= tag_flow[0];
    tag_flow[2] <= tag_flow[1];
    tag_zero[1] <= tag_zero[0];
    tag_zero[2] <= tag_zero[1];
  end

  // Stixel of the step
  // The upper row's backpointer and sums pair with the lower row's sums once its flow word arrives.
  // Differences are kept to 17 bits, which holds any sum over 24 rows (below 2^17 for depth and within
  // +-2^16 for flow). The flow difference is stored with 2^16 added (its sign bit inverted), so both
  // multiplies are unsigned. The sum stage takes recip[L] * 2^16 off the product again.
  logic [1:0]         upper_class;
  logic [4:0]         upper_length;
  logic [7:0]         upper_top;
  logic [19:0]        upper_depth_sum;
  logic [19:0]        upper_flow_sum;
  logic [1:0]         lower_class;
  logic [4:0]         lower_length;
  logic [8:0]         lower_row;
  logic signed [16:0] flow_difference;

  assign flow_difference = 17'(upper_flow_sum - word[19:0]);

  logic               entry_valid;
  logic [1:0]         entry_kind;
  logic [1:0]         entry_class;
  logic [7:0]         entry_bottom;
  logic [7:0]         entry_top;
  logic [16:0]        entry_recip;
  logic [16:0]        entry_depth_difference;
  logic [16:0]        entry_flow_offset;

  always_ff @(posedge clk) begin
    if (reset) begin
      have_upper <= 1'b0;
      row <= '0;
    end else begin
      if (token_accept) begin
        have_upper <= 1'b0;
        row <= 9'(ROWS);
      end else if (sum_arrives) begin
        row <= fetch_row;
      end else if (flow_arrives) begin
        have_upper <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_arrives) begin
      lower_class <= word[26:25];
      lower_length <= word_length;
      lower_row <= row;
      upper_depth_sum <= word[19:0];
      entry_depth_difference <= 17'(upper_depth_sum - word[19:0]);
    end

    if (flow_arrives) begin
      upper_flow_sum <= word[19:0];
      upper_class <= lower_class;
      upper_length <= lower_length;
      upper_top <= 8'(lower_row - 9'd1);
      entry_flow_offset <= {!flow_difference[16], flow_difference[15:0]};
      entry_recip <= recip(upper_length);
      entry_class <= upper_class;
      entry_top <= upper_top;
      entry_bottom <= lower_row[7:0];
    end

    if (flow_arrives) begin
      entry_kind <= ITEM_STIXEL;
    end else if (walk_state == WALK_ABORT) begin
      entry_kind <= ITEM_ABORT;
    end else begin
      entry_kind <= ITEM_COLUMN_END;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= (flow_arrives && have_upper) || insert_marker;
    end
  end

  // Mean multiply
  // The 17-bit reciprocal is split into three pieces of six, six and five bits, so each product of this
  // stage has at most six rows. The pieces are added in the next stage, and the sum is registered before
  // the clamp and the queue write.
  logic        product_valid;
  logic [1:0]  product_kind;
  logic [1:0]  product_class;
  logic [7:0]  product_bottom;
  logic [7:0]  product_top;
  logic [16:0] product_recip;
  logic [22:0] depth_product_low;
  logic [22:0] depth_product_middle;
  logic [21:0] depth_product_high;
  logic [22:0] flow_product_low;
  logic [22:0] flow_product_middle;
  logic [21:0] flow_product_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= entry_valid;
    end
    product_kind <= entry_kind;
    product_class <= entry_class;
    product_bottom <= entry_bottom;
    product_top <= entry_top;
    product_recip <= entry_recip;
    depth_product_low <= entry_depth_difference * entry_recip[5:0];
    depth_product_middle <= entry_depth_difference * entry_recip[11:6];
    depth_product_high <= entry_depth_difference * entry_recip[16:12];
    flow_product_low <= entry_flow_offset * entry_recip[5:0];
    flow_product_middle <= entry_flow_offset * entry_recip[11:6];
    flow_product_high <= entry_flow_offset * entry_recip[16:12];
  end

  // Sum and shift
  logic [33:0] depth_full;
  logic [34:0] flow_full;

  assign depth_full = {depth_product_high, 12'd0} + 34'({depth_product_middle, 6'd0}) + 34'(depth_product_low);
  assign flow_full = 35'({flow_product_high, 12'd0}) + 35'({flow_product_middle, 6'd0}) + 35'(flow_product_low)
                   - 35'({product_recip, 16'd0});

  logic        mean_valid;
  logic [1:0]  mean_kind;
  logic [1:0]  mean_class;
  logic [7:0]  mean_bottom;
  logic [7:0]  mean_top;
  logic [17:0]        depth_mean;
  logic signed [18:0] flow_mean;

  always_ff @(posedge clk) begin
    if (reset) begin
      mean_valid <= 1'b0;
    end else begin
      mean_valid <= product_valid;
    end
    mean_kind <= product_kind;
    mean_class <= product_class;
    mean_bottom <= product_bottom;
    mean_top <= product_top;
    depth_mean <= depth_full[33:16];
    flow_mean <= flow_full[34:16];
  end

  // Clamp
  item_t push_item;

  always_comb begin
    push_item.kind = mean_kind;
    push_item.class_code = mean_class;
    push_item.bottom = mean_bottom;
    push_item.top = mean_top;
    push_item.depth = (depth_mean > 18'd4095) ? 12'd4095 : depth_mean[11:0];
    if (flow_mean > 19'sd2047) begin
      push_item.flow = 12'h7FF;
    end else if (flow_mean < -19'sd2048) begin
      push_item.flow = 12'h800;
    end else begin
      push_item.flow = flow_mean[11:0];
    end
  end

  // Queue towards merge
  // Entry 0 is the head, so the merge side sees registers. Reservations are made when a step or a marker
  // starts and released when its item leaves, so a push always finds a free entry.
  item_t      queue [QUEUE_DEPTH];
  item_t      queue_head;
  logic [2:0] queue_count;
  logic [2:0] write_index;

  assign backtrack_valid = (queue_count != '0);
  assign queue_pop = backtrack_valid && backtrack_ready;
  assign write_index = queue_count - 3'(queue_pop);

  assign queue_head = queue[0];
  assign backtrack_kind = queue_head.kind;
  assign backtrack_class = queue_head.class_code;
  assign backtrack_bottom = queue_head.bottom;
  assign backtrack_top = queue_head.top;
  assign backtrack_depth = queue_head.depth;
  assign backtrack_flow = queue_head.flow;

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (mean_valid && write_index == 3'(i)) begin
        queue[i] <= push_item;
      end else if (queue_pop && i < QUEUE_DEPTH - 1) begin
        queue[i] <= queue[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  logic reserve;

  assign reserve = (walk_state == WALK_SUM && issue && !first_fetch) || insert_marker;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      reserved <= '0;
    end else begin
      queue_count <= queue_count + 3'(mean_valid) - 3'(queue_pop);
      reserved <= reserved + 3'(reserve) - 3'(queue_pop);
    end
  end

endmodule
