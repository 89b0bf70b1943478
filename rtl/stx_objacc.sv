// Object accumulator.
// We execute the merge commands one at a time on the 64-bit object table entries, which sit in two
// 256 x 32 macros at the slot address. ADD and UNION read the entry (UNION reads the absorbed slot first),
// form the weighted difference of each mean, divide it with two restoring dividers side by side and
// write back the dithered update. CLOSE turns an entry into an object record and TRAILER passes the
// trailer through and restarts the LFSR.
module stx_objacc
  import stx_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [2:0]  cmd_op,
  input  logic [7:0]  cmd_slot,
  input  logic [7:0]  cmd_source_slot,
  input  logic [8:0]  cmd_column,
  input  logic [7:0]  cmd_bottom,
  input  logic [7:0]  cmd_top,
  input  logic [11:0] cmd_depth,
  input  logic [11:0] cmd_flow,
  input  logic [63:0] cmd_trailer,

  output logic        object_valid,
  input  logic        object_ready,
  output logic        object_trailer,
  output logic [63:0] object_record,

  output logic        objacc_busy
);

  localparam logic [2:0] OP_NEW = 3'd0;
  localparam logic [2:0] OP_ADD = 3'd1;
  localparam logic [2:0] OP_UNION = 3'd2;
  localparam logic [2:0] OP_CLOSE = 3'd3;
  localparam logic [2:0] OP_TRAILER = 3'd4;

  localparam logic [15:0] LFSR_SEED = 16'hACE1;
  localparam int QUOTIENT_BITS = 23;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_READ,
    STATE_WAIT,
    STATE_SOURCE,
    STATE_DIFFERENCE,
    STATE_MULTIPLY,
    STATE_DIVIDE,
    STATE_ROUND,
    STATE_SUM,
    STATE_UPDATE,
    STATE_CLOSE
  } state_t;

  state_t state;

  logic        accept;
  logic [2:0]  operation;
  logic [7:0]  slot;
  logic [15:0] lfsr;

  // Operand registers
  // ADD loads them from the command, UNION from the absorbed entry.
  logic [8:0]  operand_column;
  logic [7:0]  operand_top;
  logic [7:0]  operand_bottom;
  logic [14:0] operand_disparity;
  logic [14:0] operand_flow;
  logic [8:0]  operand_weight;

  // Object table
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] table_write_data;
  logic [63:0] entry;

  stx_sram_256x32 table_low (
    .clk        (clk),
    .reset      (reset),
    .enable     (table_enable),
    .write      (table_write),
    .write_mask (4'b1111),
    .address    (table_address),
    .write_data (table_write_data[31:0]),
    .read_data  (entry[31:0])
  );

  stx_sram_256x32 table_high (
    .clk        (clk),
    .reset      (reset),
    .enable     (table_enable),
    .write      (table_write),
    .write_mask (4'b1111),
    .address    (table_address),
    .write_data (table_write_data[63:32]),
    .read_data  (entry[63:32])
  );

  // Entry fields
  logic [8:0]         entry_first;
  logic [7:0]         entry_top;
  logic [7:0]         entry_bottom;
  logic [8:0]         entry_count;
  logic [14:0]        entry_disparity;
  logic signed [14:0] entry_flow;

  assign entry_first = entry[8:0];
  assign entry_top = entry[16:9];
  assign entry_bottom = entry[24:17];
  assign entry_count = entry[33:25];
  assign entry_disparity = entry[48:34];
  assign entry_flow = entry[63:49];

  assign cmd_ready = (state == STATE_IDLE) && !object_valid;
  assign accept = cmd_valid && cmd_ready;
  assign objacc_busy = (state != STATE_IDLE) || object_valid || table_enable;

  // Differences of the means
  logic signed [15:0] disparity_difference;
  logic signed [15:0] flow_difference;

  assign disparity_difference = $signed({1'b0, operand_disparity}) - $signed({1'b0, entry_disparity});
  assign flow_difference = $signed(operand_flow) - entry_flow;

  logic        disparity_negative;
  logic        flow_negative;
  logic [14:0] disparity_magnitude;
  logic [14:0] flow_magnitude;
  logic [9:0]  divisor;

  // Dividers
  // The dividend is |(m2 - m1) * w| * 256. The quotient is below 2^23, so the top nine bits start as the
  // partial remainder and 23 steps remain.
  logic [23:0] disparity_product;
  logic [23:0] flow_product;
  logic [9:0]  disparity_remainder;
  logic [9:0]  flow_remainder;
  logic [22:0] disparity_quotient;
  logic [22:0] flow_quotient;
  logic [4:0]  step;

  assign disparity_product = disparity_magnitude * operand_weight;
  assign flow_product = flow_magnitude * operand_weight;

  logic [10:0] disparity_trial;
  logic [10:0] flow_trial;
  logic [10:0] disparity_shifted;
  logic [10:0] flow_shifted;

  assign disparity_shifted = {disparity_remainder, disparity_quotient[22]};
  assign flow_shifted = {flow_remainder, flow_quotient[22]};
  assign disparity_trial = disparity_shifted - {1'b0, divisor};
  assign flow_trial = flow_shifted - {1'b0, divisor};

  // Signed floor quotient plus dither
  // A negative dividend gives -q when the division is exact and -q - 1 otherwise, which is ~q + 1 and ~q.
  logic signed [24:0] disparity_dithered;
  logic signed [24:0] flow_dithered;
  logic               disparity_exact;
  logic               flow_exact;

  assign disparity_exact = (disparity_remainder == '0);
  assign flow_exact = (flow_remainder == '0);
  assign disparity_dithered = $signed({disparity_negative, disparity_negative ? ~disparity_quotient : disparity_quotient})
                            + $signed({17'd0, lfsr[7:0]})
                            + $signed({24'd0, disparity_negative && disparity_exact});
  assign flow_dithered = $signed({flow_negative, flow_negative ? ~flow_quotient : flow_quotient})
                       + $signed({17'd0, lfsr[15:8]})
                       + $signed({24'd0, flow_negative && flow_exact});

  logic signed [16:0] disparity_step;
  logic signed [16:0] flow_step;

  // Updated entry
  logic signed [17:0] disparity_sum;
  logic signed [17:0] flow_sum;
  logic signed [17:0] disparity_total;
  logic signed [17:0] flow_total;
  logic [14:0]        disparity_updated;
  logic [14:0]        flow_updated;
  logic [8:0]         count_updated;
  logic [8:0]         first_updated;
  logic [7:0]         top_updated;
  logic [7:0]         bottom_updated;

  assign disparity_sum = $signed({3'd0, entry_disparity}) + disparity_step;
  assign flow_sum = $signed({{3{entry_flow[14]}}, entry_flow}) + flow_step;

  // Clamp after the sum register
  // The sum and the clamp together are too long for one cycle at the slow corner.
  always_comb begin
    if (disparity_total < 0) begin
      disparity_updated = 15'd0;
    end else if (disparity_total > 18'sd32767) begin
      disparity_updated = 15'd32767;
    end else begin
      disparity_updated = disparity_total[14:0];
    end
  end

  always_comb begin
    if (flow_total < -18'sd16384) begin
      flow_updated = 15'h4000;
    end else if (flow_total > 18'sd16383) begin
      flow_updated = 15'h3FFF;
    end else begin
      flow_updated = flow_total[14:0];
    end
  end

  assign count_updated = (divisor > 10'd511) ? 9'd511 : divisor[8:0];
  assign top_updated = (operand_top > entry_top) ? operand_top : entry_top;
  assign bottom_updated = (operand_bottom < entry_bottom) ? operand_bottom : entry_bottom;

  always_comb begin
    if (operation == OP_UNION && operand_column < entry_first) begin
      first_updated = operand_column;
    end else begin
      first_updated = entry_first;
    end
  end

  // Record means
  logic [12:0]        disparity_rounded;
  logic signed [12:0] flow_rounded;
  logic [11:0]        disparity_mean;
  logic [11:0]        flow_mean;

  assign disparity_rounded = 13'(({1'b0, entry_disparity} + 16'd4) >> 3);
  assign flow_rounded = 13'(($signed({entry_flow[14], entry_flow}) + 16'sd4) >>> 3);
  assign disparity_mean = (disparity_rounded > 13'd4095) ? 12'd4095 : disparity_rounded[11:0];

  always_comb begin
    if (flow_rounded > 13'sd2047) begin
      flow_mean = 12'h7FF;
    end else if (flow_rounded < -13'sd2048) begin
      flow_mean = 12'h800;
    end else begin
      flow_mean = flow_rounded[11:0];
    end
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      operation <= OP_NEW;
      table_enable <= 1'b0;
      table_write <= 1'b0;
      object_valid <= 1'b0;
      object_trailer <= 1'b0;
      lfsr <= LFSR_SEED;
      step <= '0;
    end else begin
      table_enable <= 1'b0;
      table_write <= 1'b0;

      if (object_valid && object_ready) begin
        object_valid <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          if (accept) begin
            operation <= cmd_op;
            case (cmd_op)
              OP_NEW: begin
                table_enable <= 1'b1;
                table_write <= 1'b1;
              end
              OP_ADD, OP_UNION, OP_CLOSE: begin
                table_enable <= 1'b1;
                state <= STATE_READ;
              end
              OP_TRAILER: begin
                object_valid <= 1'b1;
                object_trailer <= 1'b1;
                lfsr <= LFSR_SEED;
              end
              default: begin
              end
            endcase
          end
        end

        STATE_READ: begin
          table_enable <= (operation == OP_UNION);
          state <= STATE_WAIT;
        end

        STATE_WAIT: begin
          if (operation == OP_CLOSE) begin
            state <= STATE_CLOSE;
          end else if (operation == OP_UNION) begin
            state <= STATE_SOURCE;
          end else begin
            state <= STATE_DIFFERENCE;
          end
        end

        STATE_SOURCE: begin
          state <= STATE_DIFFERENCE;
        end

        STATE_DIFFERENCE: begin
          state <= STATE_MULTIPLY;
        end

        STATE_MULTIPLY: begin
          step <= 5'(QUOTIENT_BITS - 1);
          state <= STATE_DIVIDE;
        end

        STATE_DIVIDE: begin
          step <= step - 5'd1;
          if (step == '0) begin
            state <= STATE_ROUND;
          end
        end

        STATE_ROUND: begin
          state <= STATE_SUM;
        end

        STATE_SUM: begin
          state <= STATE_UPDATE;
        end

        STATE_UPDATE: begin
          table_enable <= 1'b1;
          table_write <= 1'b1;
          lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          state <= STATE_IDLE;
        end

        STATE_CLOSE: begin
          object_valid <= 1'b1;
          object_trailer <= 1'b0;
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Datapath
  always_ff @(posedge clk) begin
    case (state)
      STATE_IDLE: begin
        if (accept) begin
          slot <= cmd_slot;
          operand_column <= cmd_column;
          operand_top <= cmd_top;
          operand_bottom <= cmd_bottom;
          operand_disparity <= {cmd_depth, 3'd0};
          operand_flow <= {cmd_flow, 3'd0};
          operand_weight <= 9'd1;
          table_address <= (cmd_op == OP_UNION) ? cmd_source_slot : cmd_slot;
          table_write_data <= {cmd_flow, 3'd0, cmd_depth, 3'd0, 9'd1, cmd_bottom, cmd_top, cmd_column};
          if (cmd_op == OP_TRAILER) begin
            object_record <= cmd_trailer;
          end
        end
      end

      STATE_READ: begin
        table_address <= slot;
      end

      STATE_SOURCE: begin
        operand_column <= entry_first;
        operand_top <= entry_top;
        operand_bottom <= entry_bottom;
        operand_disparity <= entry_disparity;
        operand_flow <= entry_flow;
        operand_weight <= entry_count;
      end

      STATE_DIFFERENCE: begin
        disparity_negative <= disparity_difference[15];
        flow_negative <= flow_difference[15];
        disparity_magnitude <= disparity_difference[15] ? 15'(-disparity_difference) : disparity_difference[14:0];
        flow_magnitude <= flow_difference[15] ? 15'(-flow_difference) : flow_difference[14:0];
        divisor <= {1'b0, entry_count} + {1'b0, operand_weight};
      end

      STATE_MULTIPLY: begin
        disparity_remainder <= {1'b0, disparity_product[23:15]};
        flow_remainder <= {1'b0, flow_product[23:15]};
        disparity_quotient <= {disparity_product[14:0], 8'd0};
        flow_quotient <= {flow_product[14:0], 8'd0};
      end

      STATE_DIVIDE: begin
        disparity_remainder <= disparity_trial[10] ? disparity_shifted[9:0] : disparity_trial[9:0];
        flow_remainder <= flow_trial[10] ? flow_shifted[9:0] : flow_trial[9:0];
        disparity_quotient <= {disparity_quotient[21:0], !disparity_trial[10]};
        flow_quotient <= {flow_quotient[21:0], !flow_trial[10]};
      end

      STATE_ROUND: begin
        disparity_step <= disparity_dithered[24:8];
        flow_step <= flow_dithered[24:8];
      end

      STATE_SUM: begin
        disparity_total <= disparity_sum;
        flow_total <= flow_sum;
      end

      STATE_UPDATE: begin
        table_write_data <= {flow_updated, disparity_updated, count_updated, bottom_updated, top_updated, first_updated};
      end

      STATE_CLOSE: begin
        object_record <= {RECORD_OBJECT, entry_first, operand_column, entry_top, entry_bottom, disparity_mean, flow_mean, 4'd0};
      end

      default: begin
      end
    endcase
  end

endmodule
