// Merge.
// We take the stixels of a column from backtrack, one at a time, and sweep each object stixel against the
// previous column's list, finding the root of every neighbour that matches and joining the groups by rank.
// After the last stixel of a column the previous list is swept again to close the groups that were not
// touched, and at the end of a frame every open slot closes before the trailer. The accumulator only
// executes the commands that we queue, and every stixel leaves as a record with its group label.
module stx_merge
  import stx_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        backtrack_valid,
  output logic        backtrack_ready,
  input  logic [1:0]  backtrack_kind,
  input  logic [1:0]  backtrack_class,
  input  logic [7:0]  backtrack_bottom,
  input  logic [7:0]  backtrack_top,
  input  logic [11:0] backtrack_depth,
  input  logic [11:0] backtrack_flow,
  input  logic [8:0]  backtrack_column,
  input  logic        backtrack_last,
  input  logic        backtrack_pair,
  input  logic [11:0] backtrack_frame,
  input  logic [11:0] backtrack_depth_tol,
  input  logic [7:0]  backtrack_height_tol,
  input  logic [11:0] backtrack_flow_tol,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [2:0]  cmd_op,
  output logic [7:0]  cmd_slot,
  output logic [7:0]  cmd_source_slot,
  output logic [8:0]  cmd_column,
  output logic [7:0]  cmd_bottom,
  output logic [7:0]  cmd_top,
  output logic [11:0] cmd_depth,
  output logic [11:0] cmd_flow,
  output logic [63:0] cmd_trailer,

  output logic        stixel_valid,
  input  logic        stixel_ready,
  output logic        stixel_end,
  output logic [63:0] stixel_record,

  output logic        labels_exhausted_event,
  output logic        slots_exhausted_event,
  output logic [31:0] ungrouped_count,
  output logic        merge_busy
);

  localparam logic [1:0] ITEM_STIXEL = 2'd0;
  localparam logic [1:0] ITEM_COLUMN_END = 2'd1;

  localparam logic [2:0] OP_NEW = 3'd0;
  localparam logic [2:0] OP_ADD = 3'd1;
  localparam logic [2:0] OP_UNION = 3'd2;
  localparam logic [2:0] OP_CLOSE = 3'd3;
  localparam logic [2:0] OP_TRAILER = 3'd4;

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [4:0] {
    MERGE_TAKE,
    MERGE_RECORD,
    MERGE_FETCH,
    MERGE_FETCH_FLOW,
    MERGE_FETCH_WAIT,
    MERGE_LATCH,
    MERGE_MATCH,
    MERGE_EVALUATE,
    MERGE_FIND_SAMPLE,
    MERGE_FIND_WAIT,
    MERGE_FIND_TEST,
    MERGE_JOIN,
    MERGE_RANK,
    MERGE_DECIDE,
    MERGE_APPEND,
    MERGE_SWEEP_LOOKUP,
    MERGE_SWEEP_CHECK,
    MERGE_COLUMN_DONE,
    MERGE_FRAME_LOOKUP,
    MERGE_FRAME_CLOSE,
    MERGE_TRAILER,
    MERGE_FRAME_MARK
  } merge_state_t;

  typedef struct packed {
    logic [2:0]  op;
    logic [7:0]  slot;
    logic [7:0]  source_slot;
    logic [8:0]  column;
    logic [7:0]  bottom;
    logic [7:0]  top;
    logic [11:0] depth;
    logic [11:0] flow;
  } command_t;

  merge_state_t state;

  // Current stixel
  logic [1:0]  stixel_class;
  logic [7:0]  stixel_bottom;
  logic [7:0]  stixel_top;
  logic [11:0] stixel_depth;
  logic [11:0] stixel_flow;
  logic [8:0]  stixel_height;
  logic        stixel_grouped;
  logic [9:0]  stixel_label;

  // Column and frame fields from the last item
  logic [8:0]  column;
  logic        column_last;
  logic        frame_pair;
  logic [11:0] frame_number;
  logic [11:0] depth_tol;
  logic [7:0]  height_tol;
  logic [11:0] flow_tol;

  // Lists
  logic [8:0] entry_start;
  logic [8:0] entry_index;
  logic [8:0] previous_count;
  logic [8:0] current_count;
  logic       list_select;
  logic       sweeping;

  // Groups
  logic [SLOTS-1:0] in_use;
  logic [SLOTS-1:0] touched;
  logic [7:0]       free_slot;
  logic             slot_available;
  logic [10:0]      next_label;

  logic       root_valid;
  logic [9:0] root_label;
  logic [3:0] root_rank;
  logic [7:0] root_slot;
  logic [9:0] find_label;
  logic [3:0] found_rank;
  logic [7:0] found_slot;

  // Frame counts
  logic [16:0] stixel_count;
  logic [10:0] object_count;
  logic [8:0]  column_count;
  logic [10:0] frame_ungrouped;
  logic [8:0]  last_column;
  logic        aborted;

  // Stixel lists
  logic [1:0]  list_enable;
  logic        list_write;
  logic [8:0]  list_address;
  logic [31:0] list_write_data;
  logic [31:0] list_read_data [2];
  logic [31:0] list_word;

  for (genvar bank = 0; bank < 2; bank++) begin : list
    stx_sram_512x32 sram (
      .clk        (clk),
      .reset      (reset),
      .enable     (list_enable[bank]),
      .write      (list_write),
      .write_mask (4'b1111),
      .address    (list_address),
      .write_data (list_write_data),
      .read_data  (list_read_data[bank])
    );
  end

  assign list_word = list_select ? list_read_data[0] : list_read_data[1];

  // Parents
  logic        parent_enable;
  logic        parent_write;
  logic [9:0]  parent_address;
  logic [15:0] parent_write_data;
  logic [15:0] parent_word;

  stx_sram_1024x8 parent_low (
    .clk        (clk),
    .reset      (reset),
    .enable     (parent_enable),
    .write      (parent_write),
    .address    (parent_address),
    .write_data (parent_write_data[7:0]),
    .read_data  (parent_word[7:0])
  );

  stx_sram_1024x8 parent_high (
    .clk        (clk),
    .reset      (reset),
    .enable     (parent_enable),
    .write      (parent_write),
    .address    (parent_address),
    .write_data (parent_write_data[15:8]),
    .read_data  (parent_word[15:8])
  );

  logic       parent_root;
  logic [3:0] parent_rank;
  logic [9:0] parent_link;

  assign parent_root = parent_word[10];
  assign parent_rank = parent_word[14:11];
  assign parent_link = parent_word[9:0];

  // Previous entry tests
  // Word 0 gives the position, depth and height tests and word 1 the flow test, each registered in the
  // cycle that its word arrives. Word 1 stays in the capture register for the cycle after, which takes
  // the decision and starts the find with its label.
  logic [7:0]         previous_bottom;
  logic [7:0]         previous_top;
  logic [11:0]        previous_depth;
  logic [8:0]         previous_height;
  logic signed [12:0] depth_difference;
  logic signed [9:0]  height_difference;
  logic [12:0]        depth_distance;
  logic [9:0]         height_distance;
  logic               entry_above;
  logic               entry_overlaps;
  logic               entry_settled;
  logic               depth_close;
  logic               height_close;

  assign previous_bottom = list_word[7:0];
  assign previous_top = list_word[15:8];
  assign previous_depth = list_word[27:16];
  assign previous_height = 9'(previous_top - previous_bottom) + 9'd1;
  assign depth_difference = $signed({1'b0, stixel_depth}) - $signed({1'b0, previous_depth});
  assign height_difference = $signed({1'b0, stixel_height}) - $signed({1'b0, previous_height});
  assign depth_distance = depth_difference[12] ? 13'(-depth_difference) : 13'(depth_difference);
  assign height_distance = height_difference[9] ? 10'(-height_difference) : 10'(height_difference);

  always_ff @(posedge clk) begin
    if (state == MERGE_LATCH) begin
      entry_above <= (previous_bottom > stixel_top);
      entry_overlaps <= (previous_top >= stixel_bottom);
      entry_settled <= (previous_bottom >= stixel_bottom);
      depth_close <= (depth_distance <= 13'(depth_tol));
      height_close <= (height_distance <= 10'(height_tol));
    end
  end

  logic [9:0]         previous_label;
  logic signed [12:0] flow_difference;
  logic [12:0]        flow_distance;
  logic               flow_close;
  logic               match;

  assign previous_label = list_word[21:12];
  assign flow_difference = $signed({stixel_flow[11], stixel_flow}) - $signed({list_word[11], list_word[11:0]});
  assign flow_distance = flow_difference[12] ? 13'(-flow_difference) : 13'(flow_difference);
  assign match = depth_close && height_close && flow_close;

  always_ff @(posedge clk) begin
    if (state == MERGE_MATCH) begin
      flow_close <= (flow_distance <= 13'(flow_tol));
    end
  end

  // Lowest free slot
  // A binary tree over the in-use map, registered. Every state that changes the map is followed by at
  // least one other state before DECIDE, so the registered value is never stale when it is used.
  logic       node_free [1:2 * SLOTS - 1];
  logic [7:0] node_slot [1:2 * SLOTS - 1];

  always_comb begin
    for (int leaf = 0; leaf < SLOTS; leaf++) begin
      node_free[SLOTS + leaf] = !in_use[leaf];
      node_slot[SLOTS + leaf] = 8'(leaf);
    end
    for (int node = SLOTS - 1; node >= 1; node--) begin
      node_free[node] = node_free[2 * node] || node_free[2 * node + 1];
      node_slot[node] = node_free[2 * node] ? node_slot[2 * node] : node_slot[2 * node + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_slot <= '0;
      slot_available <= 1'b0;
    end else begin
      free_slot <= node_slot[1];
      slot_available <= node_free[1];
    end
  end

  // Command queue
  command_t   command_queue [QUEUE_DEPTH];
  command_t   command_head;
  logic [2:0] command_count;
  logic [2:0] command_write_index;
  logic       command_pop;
  logic       command_push;
  logic       command_room;
  command_t   command_item;
  logic       trailer_pending;

  assign cmd_valid = (command_count != '0);
  assign command_pop = cmd_valid && cmd_ready;
  assign command_room = (command_count < 3'(QUEUE_DEPTH));
  assign command_write_index = command_count - 3'(command_pop);

  assign command_head = command_queue[0];
  assign cmd_op = command_head.op;
  assign cmd_slot = command_head.slot;
  assign cmd_source_slot = command_head.source_slot;
  assign cmd_column = command_head.column;
  assign cmd_bottom = command_head.bottom;
  assign cmd_top = command_head.top;
  assign cmd_depth = command_head.depth;
  assign cmd_flow = command_head.flow;

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (command_push && command_write_index == 3'(i)) begin
        command_queue[i] <= command_item;
      end else if (command_pop && i < QUEUE_DEPTH - 1) begin
        command_queue[i] <= command_queue[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_count <= '0;
    end else begin
      command_count <= command_count + 3'(command_push) - 3'(command_pop);
    end
  end

  // Decisions of the current state
  logic stixel_room;
  logic new_group;
  logic grouped;
  logic found_wins;
  logic found_open;
  logic found_touched;
  logic close_found;

  assign stixel_room = !stixel_valid || stixel_ready;
  assign new_group = !root_valid && (next_label != 11'(LABELS)) && slot_available;
  assign grouped = root_valid || new_group;
  assign found_wins = (found_rank > root_rank);
  assign close_found = found_open && !found_touched;

  always_comb begin
    command_push = 1'b0;
    command_item.op = OP_ADD;
    command_item.slot = root_slot;
    command_item.source_slot = found_slot;
    command_item.column = column;
    command_item.bottom = stixel_bottom;
    command_item.top = stixel_top;
    command_item.depth = stixel_depth;
    command_item.flow = stixel_flow;

    case (state)
      MERGE_DECIDE: begin
        command_push = grouped && command_room;
        if (!root_valid) begin
          command_item.op = OP_NEW;
          command_item.slot = free_slot;
        end
      end

      MERGE_JOIN: begin
        command_push = root_valid && (find_label != root_label) && command_room;
        command_item.op = OP_UNION;
        if (found_wins) begin
          command_item.slot = found_slot;
          command_item.source_slot = root_slot;
        end
      end

      MERGE_SWEEP_CHECK: begin
        command_push = close_found && command_room;
        command_item.op = OP_CLOSE;
        command_item.slot = found_slot;
        command_item.column = column - 9'd1;
      end

      MERGE_FRAME_CLOSE: begin
        command_push = found_open && command_room;
        command_item.op = OP_CLOSE;
        command_item.slot = found_slot;
        command_item.column = last_column;
      end

      MERGE_TRAILER: begin
        command_push = command_room && !trailer_pending;
        command_item.op = OP_TRAILER;
      end

      default: begin
      end
    endcase
  end

  // Trailer
  // Only one trailer can wait in the queue, so cmd_trailer comes from a single register.
  always_ff @(posedge clk) begin
    if (reset) begin
      trailer_pending <= 1'b0;
    end else begin
      if (state == MERGE_TRAILER && command_push) begin
        trailer_pending <= 1'b1;
      end else if (command_pop && cmd_op == OP_TRAILER) begin
        trailer_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == MERGE_TRAILER && command_push) begin
      cmd_trailer <= {RECORD_TRAILER, frame_pair, aborted, frame_number, stixel_count, object_count,
                      column_count, frame_ungrouped};
    end
  end

  // Slot maps
  logic       claim;
  logic       releasing;
  logic [7:0] released_slot;

  assign claim = (state == MERGE_DECIDE) && command_push && !root_valid;
  assign releasing = command_push && (command_item.op == OP_UNION || command_item.op == OP_CLOSE);
  assign released_slot = (state == MERGE_JOIN) ? command_item.source_slot : found_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_use <= '0;
      touched <= '0;
    end else begin
      if (claim) begin
        in_use[free_slot] <= 1'b1;
      end
      if (releasing) begin
        in_use[released_slot] <= 1'b0;
      end

      if (state == MERGE_COLUMN_DONE) begin
        touched <= '0;
      end else if (state == MERGE_DECIDE && command_push) begin
        touched[command_item.slot] <= 1'b1;
      end
    end
  end

  // Slot lookup
  // The two 256-way selects are registered, so a LOOKUP state sits between every change of found_slot
  // and the CHECK or CLOSE state that uses them.
  always_ff @(posedge clk) begin
    found_open <= in_use[found_slot];
    found_touched <= touched[found_slot];
  end

  // Sequencer
  assign backtrack_ready = (state == MERGE_TAKE);
  assign merge_busy = (state != MERGE_TAKE) || stixel_valid || cmd_valid;

  logic ungrouped_event;

  assign ungrouped_event = (state == MERGE_DECIDE) && !grouped;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= MERGE_TAKE;
      list_enable <= '0;
      list_write <= 1'b0;
      list_select <= 1'b0;
      parent_enable <= 1'b0;
      parent_write <= 1'b0;
      stixel_valid <= 1'b0;
      stixel_end <= 1'b0;
      entry_start <= '0;
      entry_index <= '0;
      previous_count <= '0;
      current_count <= '0;
      sweeping <= 1'b0;
      next_label <= '0;
      root_valid <= 1'b0;
      stixel_count <= '0;
      object_count <= '0;
      column_count <= '0;
      frame_ungrouped <= '0;
      last_column <= '0;
      aborted <= 1'b0;
    end else begin
      list_enable <= '0;
      list_write <= 1'b0;
      parent_enable <= 1'b0;
      parent_write <= 1'b0;

      if (stixel_valid && stixel_ready) begin
        stixel_valid <= 1'b0;
      end

      if (ungrouped_event && frame_ungrouped != 11'h7FF) begin
        frame_ungrouped <= frame_ungrouped + 11'd1;
      end

      case (state)
        MERGE_TAKE: begin
          if (backtrack_valid) begin
            if (backtrack_kind == ITEM_STIXEL) begin
              root_valid <= 1'b0;
              entry_index <= entry_start;
              sweeping <= 1'b0;
              if (backtrack_class == CLASS_OBJECT) begin
                state <= MERGE_FETCH;
              end else begin
                state <= MERGE_RECORD;
              end
            end else if (backtrack_kind == ITEM_COLUMN_END) begin
              entry_index <= '0;
              sweeping <= 1'b1;
              state <= MERGE_FETCH;
            end else begin
              aborted <= 1'b1;
              found_slot <= '0;
              state <= MERGE_FRAME_LOOKUP;
            end
          end
        end

        MERGE_RECORD: begin
          if (stixel_room) begin
            stixel_valid <= 1'b1;
            stixel_end <= 1'b0;
            stixel_count <= stixel_count + 17'd1;
            state <= MERGE_TAKE;
          end
        end

        // Previous entry read
        MERGE_FETCH: begin
          if (entry_index == previous_count) begin
            if (sweeping) begin
              state <= MERGE_COLUMN_DONE;
            end else begin
              state <= MERGE_DECIDE;
            end
          end else begin
            list_enable[!list_select] <= 1'b1;
            list_address <= {entry_index[7:0], 1'b0};
            state <= MERGE_FETCH_FLOW;
          end
        end

        MERGE_FETCH_FLOW: begin
          list_enable[!list_select] <= 1'b1;
          list_address <= {entry_index[7:0], 1'b1};
          state <= MERGE_FETCH_WAIT;
        end

        MERGE_FETCH_WAIT: begin
          state <= MERGE_LATCH;
        end

        MERGE_LATCH: begin
          state <= MERGE_MATCH;
        end

        MERGE_MATCH: begin
          state <= MERGE_EVALUATE;
        end

        // Sweep step
        // An entry that reaches no lower than the stixel moves the start of the sweep, because no later
        // stixel of the column can reach it.
        MERGE_EVALUATE: begin
          if (!sweeping && entry_settled) begin
            entry_start <= entry_index + 9'd1;
          end

          if (sweeping || (!entry_above && entry_overlaps && match)) begin
            parent_enable <= 1'b1;
            parent_address <= previous_label;
            find_label <= previous_label;
            entry_index <= entry_index + 9'd1;
            state <= MERGE_FIND_SAMPLE;
          end else if (entry_overlaps) begin
            entry_index <= entry_index + 9'd1;
            state <= MERGE_FETCH;
          end else begin
            state <= MERGE_DECIDE;
          end
        end

        // Find step
        MERGE_FIND_SAMPLE: begin
          state <= MERGE_FIND_WAIT;
        end

        MERGE_FIND_WAIT: begin
          state <= MERGE_FIND_TEST;
        end

        MERGE_FIND_TEST: begin
          if (parent_root) begin
            found_rank <= parent_rank;
            found_slot <= parent_link[7:0];
            if (sweeping) begin
              state <= MERGE_SWEEP_LOOKUP;
            end else begin
              state <= MERGE_JOIN;
            end
          end else begin
            parent_enable <= 1'b1;
            parent_address <= parent_link;
            find_label <= parent_link;
            state <= MERGE_FIND_SAMPLE;
          end
        end

        // Union by rank
        MERGE_JOIN: begin
          if (!root_valid) begin
            root_valid <= 1'b1;
            root_label <= find_label;
            root_rank <= found_rank;
            root_slot <= found_slot;
            state <= MERGE_FETCH;
          end else if (find_label == root_label) begin
            state <= MERGE_FETCH;
          end else if (command_room) begin
            parent_enable <= 1'b1;
            parent_write <= 1'b1;
            if (found_wins) begin
              parent_address <= root_label;
              parent_write_data <= {1'b0, root_rank, 1'b0, find_label};
              root_label <= find_label;
              root_rank <= found_rank;
              root_slot <= found_slot;
              state <= MERGE_FETCH;
            end else begin
              parent_address <= find_label;
              parent_write_data <= {1'b0, found_rank, 1'b0, root_label};
              if (found_rank == root_rank) begin
                root_rank <= root_rank + 4'd1;
                state <= MERGE_RANK;
              end else begin
                state <= MERGE_FETCH;
              end
            end
          end
        end

        MERGE_RANK: begin
          parent_enable <= 1'b1;
          parent_write <= 1'b1;
          parent_address <= root_label;
          parent_write_data <= {1'b0, root_rank, 1'b1, 2'b00, root_slot};
          state <= MERGE_FETCH;
        end

        // Group of the stixel
        MERGE_DECIDE: begin
          if (!grouped) begin
            state <= MERGE_RECORD;
          end else if (command_room) begin
            list_enable[list_select] <= 1'b1;
            list_write <= 1'b1;
            list_address <= {current_count[7:0], 1'b0};
            list_write_data <= {4'd0, stixel_depth, stixel_top, stixel_bottom};
            if (!root_valid) begin
              next_label <= next_label + 11'd1;
              parent_enable <= 1'b1;
              parent_write <= 1'b1;
              parent_address <= next_label[9:0];
              parent_write_data <= {1'b0, 4'd0, 1'b1, 2'b00, free_slot};
            end
            state <= MERGE_APPEND;
          end
        end

        MERGE_APPEND: begin
          list_enable[list_select] <= 1'b1;
          list_write <= 1'b1;
          list_address <= {current_count[7:0], 1'b1};
          list_write_data <= {10'd0, stixel_label, stixel_flow};
          current_count <= current_count + 9'd1;
          state <= MERGE_RECORD;
        end

        // Close sweep
        MERGE_SWEEP_LOOKUP: begin
          state <= MERGE_SWEEP_CHECK;
        end

        MERGE_SWEEP_CHECK: begin
          if (!close_found) begin
            state <= MERGE_FETCH;
          end else if (command_room) begin
            object_count <= object_count + 11'd1;
            state <= MERGE_FETCH;
          end
        end

        MERGE_COLUMN_DONE: begin
          list_select <= !list_select;
          previous_count <= current_count;
          current_count <= '0;
          entry_start <= '0;
          column_count <= column_count + 9'd1;
          last_column <= column;
          if (column_last) begin
            found_slot <= '0;
            state <= MERGE_FRAME_LOOKUP;
          end else begin
            state <= MERGE_TAKE;
          end
        end

        // Frame end
        MERGE_FRAME_LOOKUP: begin
          state <= MERGE_FRAME_CLOSE;
        end

        MERGE_FRAME_CLOSE: begin
          if (!found_open || command_room) begin
            if (found_open) begin
              object_count <= object_count + 11'd1;
            end
            found_slot <= found_slot + 8'd1;
            if (found_slot == 8'(SLOTS - 1)) begin
              state <= MERGE_TRAILER;
            end else begin
              state <= MERGE_FRAME_LOOKUP;
            end
          end
        end

        MERGE_TRAILER: begin
          if (command_push) begin
            state <= MERGE_FRAME_MARK;
          end
        end

        MERGE_FRAME_MARK: begin
          if (stixel_room) begin
            stixel_valid <= 1'b1;
            stixel_end <= 1'b1;
            next_label <= '0;
            previous_count <= '0;
            entry_start <= '0;
            stixel_count <= '0;
            object_count <= '0;
            column_count <= '0;
            frame_ungrouped <= '0;
            aborted <= 1'b0;
            state <= MERGE_TAKE;
          end
        end

        default: begin
          state <= MERGE_TAKE;
        end
      endcase
    end
  end

  // Item fields
  always_ff @(posedge clk) begin
    if (state == MERGE_TAKE && backtrack_valid) begin
      stixel_class <= backtrack_class;
      stixel_bottom <= backtrack_bottom;
      stixel_top <= backtrack_top;
      stixel_depth <= backtrack_depth;
      stixel_flow <= backtrack_flow;
      stixel_height <= 9'(backtrack_top - backtrack_bottom) + 9'd1;
      column <= backtrack_column;
      column_last <= backtrack_last;
      frame_pair <= backtrack_pair;
      frame_number <= backtrack_frame;
      depth_tol <= backtrack_depth_tol;
      height_tol <= backtrack_height_tol;
      flow_tol <= backtrack_flow_tol;
    end

    if (state == MERGE_TAKE) begin
      stixel_grouped <= 1'b0;
      stixel_label <= '0;
    end else if (state == MERGE_DECIDE && grouped && command_room) begin
      stixel_grouped <= 1'b1;
      stixel_label <= root_valid ? root_label : next_label[9:0];
    end
  end

  // Output record
  always_ff @(posedge clk) begin
    if (state == MERGE_RECORD && stixel_room) begin
      stixel_record <= {RECORD_STIXEL, stixel_class, column, stixel_bottom, stixel_top, stixel_depth, stixel_flow,
                        stixel_grouped, stixel_label};
    end
  end

  // Ungrouped counter and events
  // Each event is held for two cycles because the control domain samples every other core edge.
  logic labels_event;
  logic slots_event;
  logic labels_stretch;
  logic slots_stretch;

  assign labels_event = ungrouped_event && (next_label == 11'(LABELS));
  assign slots_event = ungrouped_event && (next_label != 11'(LABELS));

  always_ff @(posedge clk) begin
    if (reset) begin
      ungrouped_count <= '0;
      labels_exhausted_event <= 1'b0;
      slots_exhausted_event <= 1'b0;
      labels_stretch <= 1'b0;
      slots_stretch <= 1'b0;
    end else begin
      if (ungrouped_event && ungrouped_count != '1) begin
        ungrouped_count <= ungrouped_count + 32'd1;
      end

      if (labels_event) begin
        labels_exhausted_event <= 1'b1;
        labels_stretch <= 1'b1;
      end else if (labels_stretch) begin
        labels_stretch <= 1'b0;
      end else begin
        labels_exhausted_event <= 1'b0;
      end

      if (slots_event) begin
        slots_exhausted_event <= 1'b1;
        slots_stretch <= 1'b1;
      end else if (slots_stretch) begin
        slots_stretch <= 1'b0;
      end else begin
        slots_exhausted_event <= 1'b0;
      end
    end
  end

endmodule
