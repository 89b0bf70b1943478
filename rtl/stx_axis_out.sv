// Output stream.
// Stixel records and object records wait in their own queues, each in frame order, and a rotating-priority
// arbiter takes them in turn into the output register at the pins. The end-of-frame marker and the trailer
// hold their queues until both have reached the head, and then the trailer leaves with tlast and both heads
// are removed together, so no record of a later frame can pass a trailer.
module stx_axis_out #(
  parameter int STIXEL_DEPTH = 16,
  parameter int OBJECT_DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        stixel_valid,
  output logic        stixel_ready,
  input  logic        stixel_end,
  input  logic [63:0] stixel_record,

  input  logic        object_valid,
  output logic        object_ready,
  input  logic        object_trailer,
  input  logic [63:0] object_record,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  input  logic        irq_level,
  output logic        irq,

  output logic        frame_done_event,
  output logic        frame_aborted_event,
  output logic [31:0] frame_count,
  output logic        axis_out_busy
);

  // Each queue is a head register in front of DEPTH - 1 stored entries.
  localparam int STIXEL_STORAGE = STIXEL_DEPTH - 1;
  localparam int OBJECT_STORAGE = OBJECT_DEPTH - 1;
  localparam int STIXEL_POINTER_BITS = $clog2(STIXEL_STORAGE);
  localparam int OBJECT_POINTER_BITS = $clog2(OBJECT_STORAGE);
  localparam logic [STIXEL_POINTER_BITS-1:0] STIXEL_LAST = STIXEL_POINTER_BITS'(STIXEL_STORAGE - 1);
  localparam logic [OBJECT_POINTER_BITS-1:0] OBJECT_LAST = OBJECT_POINTER_BITS'(OBJECT_STORAGE - 1);

  // Stixel queue
  // The arbiter reads only the head registers, which keeps the storage multiplexer out of the path
  // from m_axis_tready.
  logic [64:0]                    stixel_storage [STIXEL_STORAGE];
  logic [STIXEL_POINTER_BITS-1:0] stixel_write_pointer;
  logic [STIXEL_POINTER_BITS-1:0] stixel_read_pointer;
  logic [STIXEL_POINTER_BITS:0]   stixel_stored;
  logic                           stixel_head_valid;
  logic [64:0]                    stixel_head;
  logic                           stixel_empty;
  logic                           stixel_push;
  logic                           stixel_pop;
  logic                           stixel_refill;
  logic                           stixel_to_head;
  logic                           stixel_to_storage;

  assign stixel_ready = (stixel_stored != STIXEL_STORAGE[STIXEL_POINTER_BITS:0]);
  assign stixel_push = stixel_valid && stixel_ready;
  assign stixel_empty = !stixel_head_valid;
  assign stixel_refill = stixel_pop && (stixel_stored != '0);
  assign stixel_to_head = stixel_push && (!stixel_head_valid || (stixel_pop && stixel_stored == '0));
  assign stixel_to_storage = stixel_push && !stixel_to_head;

  always_ff @(posedge clk) begin
    if (stixel_to_storage) begin
      stixel_storage[stixel_write_pointer] <= {stixel_end, stixel_record};
    end
  end

  always_ff @(posedge clk) begin
    if (stixel_refill) begin
      stixel_head <= stixel_storage[stixel_read_pointer];
    end else if (stixel_to_head) begin
      stixel_head <= {stixel_end, stixel_record};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stixel_write_pointer <= '0;
      stixel_read_pointer <= '0;
      stixel_stored <= '0;
      stixel_head_valid <= 1'b0;
    end else begin
      if (stixel_to_storage) begin
        stixel_write_pointer <= (stixel_write_pointer == STIXEL_LAST) ? '0 : stixel_write_pointer + 1'b1;
      end
      if (stixel_refill) begin
        stixel_read_pointer <= (stixel_read_pointer == STIXEL_LAST) ? '0 : stixel_read_pointer + 1'b1;
      end
      if (stixel_to_storage && !stixel_refill) begin
        stixel_stored <= stixel_stored + 1'b1;
      end else if (stixel_refill && !stixel_to_storage) begin
        stixel_stored <= stixel_stored - 1'b1;
      end
      if (stixel_pop) begin
        stixel_head_valid <= stixel_refill || stixel_to_head;
      end else if (stixel_to_head) begin
        stixel_head_valid <= 1'b1;
      end
    end
  end

  // Object queue
  logic [64:0]                    object_storage [OBJECT_STORAGE];
  logic [OBJECT_POINTER_BITS-1:0] object_write_pointer;
  logic [OBJECT_POINTER_BITS-1:0] object_read_pointer;
  logic [OBJECT_POINTER_BITS:0]   object_stored;
  logic                           object_head_valid;
  logic [64:0]                    object_head;
  logic                           object_empty;
  logic                           object_push;
  logic                           object_pop;
  logic                           object_refill;
  logic                           object_to_head;
  logic                           object_to_storage;

  assign object_ready = (object_stored != OBJECT_STORAGE[OBJECT_POINTER_BITS:0]);
  assign object_push = object_valid && object_ready;
  assign object_empty = !object_head_valid;
  assign object_refill = object_pop && (object_stored != '0);
  assign object_to_head = object_push && (!object_head_valid || (object_pop && object_stored == '0));
  assign object_to_storage = object_push && !object_to_head;

  always_ff @(posedge clk) begin
    if (object_to_storage) begin
      object_storage[object_write_pointer] <= {object_trailer, object_record};
    end
  end

  always_ff @(posedge clk) begin
    if (object_refill) begin
      object_head <= object_storage[object_read_pointer];
    end else if (object_to_head) begin
      object_head <= {object_trailer, object_record};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      object_write_pointer <= '0;
      object_read_pointer <= '0;
      object_stored <= '0;
      object_head_valid <= 1'b0;
    end else begin
      if (object_to_storage) begin
        object_write_pointer <= (object_write_pointer == OBJECT_LAST) ? '0 : object_write_pointer + 1'b1;
      end
      if (object_refill) begin
        object_read_pointer <= (object_read_pointer == OBJECT_LAST) ? '0 : object_read_pointer + 1'b1;
      end
      if (object_to_storage && !object_refill) begin
        object_stored <= object_stored + 1'b1;
      end else if (object_refill && !object_to_storage) begin
        object_stored <= object_stored - 1'b1;
      end
      if (object_pop) begin
        object_head_valid <= object_refill || object_to_head;
      end else if (object_to_head) begin
        object_head_valid <= 1'b1;
      end
    end
  end

  // Arbiter
  logic stixel_eligible;
  logic object_eligible;
  logic frame_end;
  logic last_grant_object;
  logic output_free;
  logic grant_stixel;
  logic grant_object;
  logic grant_trailer;

  assign stixel_eligible = !stixel_empty && !stixel_head[64];
  assign object_eligible = !object_empty && !object_head[64];
  assign frame_end = !stixel_empty && stixel_head[64] && !object_empty && object_head[64];
  assign output_free = !m_axis_tvalid || m_axis_tready;

  assign grant_stixel = output_free && stixel_eligible && (!object_eligible || last_grant_object);
  assign grant_object = output_free && object_eligible && (!stixel_eligible || !last_grant_object);
  assign grant_trailer = output_free && frame_end;

  assign stixel_pop = grant_stixel || grant_trailer;
  assign object_pop = grant_object || grant_trailer;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant_object <= 1'b0;
    end else if (grant_stixel) begin
      last_grant_object <= 1'b0;
    end else if (grant_object) begin
      last_grant_object <= 1'b1;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= grant_stixel || grant_object || grant_trailer;
      m_axis_tlast <= grant_trailer;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_stixel) begin
      m_axis_tdata <= stixel_head[63:0];
    end else if (grant_object || grant_trailer) begin
      m_axis_tdata <= object_head[63:0];
    end
  end

  // Frame events
  // Each event is stretched to two cycles because the control domain samples every other core edge.
  logic trailer_sent;
  logic frame_done_delayed;
  logic frame_aborted_delayed;

  assign trailer_sent = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_done_delayed <= 1'b0;
      frame_aborted_delayed <= 1'b0;
      frame_done_event <= 1'b0;
      frame_aborted_event <= 1'b0;
      frame_count <= '0;
    end else begin
      frame_done_delayed <= trailer_sent && !m_axis_tdata[60];
      frame_aborted_delayed <= trailer_sent && m_axis_tdata[60];
      frame_done_event <= (trailer_sent && !m_axis_tdata[60]) || frame_done_delayed;
      frame_aborted_event <= (trailer_sent && m_axis_tdata[60]) || frame_aborted_delayed;
      if (trailer_sent && frame_count != '1) begin
        frame_count <= frame_count + 1'b1;
      end
    end
  end

  // The interrupt level belongs to the control domain, so the core reset leaves it alone
  always_ff @(posedge clk) begin
    irq <= irq_level;
  end

  assign axis_out_busy = !stixel_empty || !object_empty || m_axis_tvalid;

endmodule
