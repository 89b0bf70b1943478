// AXI4-Lite control registers of stx
//
// We hold each accepted AW, W and AR in registers and execute one access at a
// time, the write first when a write and a read are both waiting, so a read
// always sees the writes before it. A PROFILE access becomes a four-phase
// request to the core (prof_req up, prof_ack up, prof_req down, prof_ack down),
// and while the core is in reset we refuse it here with SLVERR. IRQ_STATUS
// collects the core's event levels, each of which is seen at one clk_ctrl edge.
module stx_regs #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        reset,

  // AXI4-Lite slave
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
  input  logic        s_axil_rready,

  // Configuration
  output logic        cfg_enable,
  output logic [15:0] cfg_penalty_ground,
  output logic [15:0] cfg_penalty_object,
  output logic [15:0] cfg_penalty_sky,
  output logic [3:0]  cfg_object_shift,
  output logic [7:0]  cfg_confidence_min,
  output logic [11:0] cfg_depth_tol,
  output logic [7:0]  cfg_height_tol,
  output logic [11:0] cfg_flow_tol,

  // Profile request
  output logic        prof_req,
  output logic        prof_write,
  output logic [7:0]  prof_address,
  output logic [31:0] prof_write_data,
  output logic [3:0]  prof_write_mask,
  input  logic        prof_ack,
  input  logic        prof_error,
  input  logic [31:0] prof_read_data,

  // Status and events
  input  logic        frame_active,
  input  logic        core_busy,
  input  logic        core_in_reset,
  input  logic        frame_done_event,
  input  logic        frame_aborted_event,
  input  logic        labels_exhausted_event,
  input  logic        slots_exhausted_event,
  input  logic [31:0] discard_count,
  input  logic [31:0] frame_count,
  input  logic [31:0] ungrouped_count,
  output logic        irq_level
);

  // Word offsets
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] WORD_PENALTY_GROUND = 10'h004;
  localparam logic [9:0] WORD_PENALTY_OBJECT = 10'h005;
  localparam logic [9:0] WORD_PENALTY_SKY = 10'h006;
  localparam logic [9:0] WORD_COST_CONFIG = 10'h007;
  localparam logic [9:0] WORD_MATCH_CONFIG = 10'h008;
  localparam logic [9:0] WORD_DISCARD_COUNT = 10'h009;
  localparam logic [9:0] WORD_FRAME_COUNT = 10'h00A;
  localparam logic [9:0] WORD_UNGROUPED_COUNT = 10'h00B;
  localparam logic [9:0] WORD_ID = 10'h00C;

  localparam logic [31:0] ID_VALUE = 32'h5354_0000 + 32'(LANES);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Held requests
  logic        write_address_held;
  logic [9:0]  write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        read_address_held;
  logic [9:0]  read_address;

  logic aw_fire;
  logic w_fire;
  logic b_fire;
  logic ar_fire;
  logic r_fire;

  assign aw_fire = s_axil_awvalid & s_axil_awready;
  assign w_fire = s_axil_wvalid & s_axil_wready;
  assign b_fire = s_axil_bvalid & s_axil_bready;
  assign ar_fire = s_axil_arvalid & s_axil_arready;
  assign r_fire = s_axil_rvalid & s_axil_rready;

  logic write_address_held_next;
  logic write_data_held_next;
  logic read_address_held_next;

  assign write_address_held_next = (write_address_held | aw_fire) & ~b_fire;
  assign write_data_held_next = (write_data_held | w_fire) & ~b_fire;
  assign read_address_held_next = (read_address_held | ar_fire) & ~r_fire;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;
      s_axil_awready <= ~write_address_held_next;
      s_axil_wready <= ~write_data_held_next;
      s_axil_arready <= ~read_address_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      write_address <= s_axil_awaddr[11:2];
    end
    if (w_fire) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
    if (ar_fire) begin
      read_address <= s_axil_araddr[11:2];
    end
  end

  // Access selection
  logic write_is_profile;
  logic read_is_profile;
  logic write_start;
  logic read_start;
  logic register_write;

  assign write_is_profile = write_address[9:8] == 2'b01;
  assign read_is_profile = read_address[9:8] == 2'b01;
  assign write_start = write_address_held & write_data_held & ~s_axil_bvalid & ~prof_req;
  assign read_start = read_address_held & ~s_axil_rvalid & ~prof_req & ~write_start;
  assign register_write = write_start & ~write_is_profile;

  // Register read mux
  logic [31:0] register_read_data;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;

  always_comb begin
    case (read_address)
      WORD_CTRL: register_read_data = {31'd0, cfg_enable};
      WORD_STATUS: register_read_data = {29'd0, core_in_reset, core_busy, frame_active};
      WORD_IRQ_STATUS: register_read_data = {28'd0, irq_status};
      WORD_IRQ_ENABLE: register_read_data = {28'd0, irq_enable};
      WORD_PENALTY_GROUND: register_read_data = {16'd0, cfg_penalty_ground};
      WORD_PENALTY_OBJECT: register_read_data = {16'd0, cfg_penalty_object};
      WORD_PENALTY_SKY: register_read_data = {16'd0, cfg_penalty_sky};
      WORD_COST_CONFIG: register_read_data = {16'd0, cfg_confidence_min, 4'd0, cfg_object_shift};
      WORD_MATCH_CONFIG: register_read_data = {cfg_flow_tol, cfg_height_tol, cfg_depth_tol};
      WORD_DISCARD_COUNT: register_read_data = discard_count;
      WORD_FRAME_COUNT: register_read_data = frame_count;
      WORD_UNGROUPED_COUNT: register_read_data = ungrouped_count;
      WORD_ID: register_read_data = ID_VALUE;
      default: register_read_data = 32'd0;
    endcase
  end

  // Access execution and responses
  always_ff @(posedge clk) begin
    if (reset) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= 32'd0;
      prof_req <= 1'b0;
      prof_write <= 1'b0;
      prof_address <= 8'd0;
      prof_write_data <= 32'd0;
      prof_write_mask <= 4'd0;
    end else begin
      if (b_fire) begin
        s_axil_bvalid <= 1'b0;
      end
      if (r_fire) begin
        s_axil_rvalid <= 1'b0;
      end

      // A request cut by a core reset is answered here, because the core drops
      // its acknowledge in reset and would never complete the handshake.
      if (prof_req) begin
        if (core_in_reset | prof_ack) begin
          prof_req <= 1'b0;
          if (prof_write) begin
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= (core_in_reset | prof_error) ? RESP_SLVERR : RESP_OKAY;
          end else begin
            s_axil_rvalid <= 1'b1;
            s_axil_rresp <= (core_in_reset | prof_error) ? RESP_SLVERR : RESP_OKAY;
            s_axil_rdata <= core_in_reset ? 32'd0 : prof_read_data;
          end
        end
      end else if (write_start) begin
        if (!write_is_profile) begin
          s_axil_bvalid <= 1'b1;
          s_axil_bresp <= RESP_OKAY;
        end else if (core_in_reset) begin
          s_axil_bvalid <= 1'b1;
          s_axil_bresp <= RESP_SLVERR;
        end else if (!prof_ack) begin
          prof_req <= 1'b1;
          prof_write <= 1'b1;
          prof_address <= write_address[7:0];
          prof_write_data <= write_data;
          prof_write_mask <= write_strobe;
        end
      end else if (read_start) begin
        if (!read_is_profile) begin
          s_axil_rvalid <= 1'b1;
          s_axil_rresp <= RESP_OKAY;
          s_axil_rdata <= register_read_data;
        end else if (core_in_reset) begin
          s_axil_rvalid <= 1'b1;
          s_axil_rresp <= RESP_SLVERR;
          s_axil_rdata <= 32'd0;
        end else if (!prof_ack) begin
          prof_req <= 1'b1;
          prof_write <= 1'b0;
          prof_address <= read_address[7:0];
        end
      end
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_enable <= 1'b0;
      cfg_penalty_ground <= 16'h0040;
      cfg_penalty_object <= 16'h0080;
      cfg_penalty_sky <= 16'h0040;
      cfg_object_shift <= 4'h4;
      cfg_confidence_min <= 8'h10;
      cfg_depth_tol <= 12'h020;
      cfg_height_tol <= 8'h08;
      cfg_flow_tol <= 12'h020;
    end else if (register_write) begin
      case (write_address)
        WORD_CTRL: begin
          if (write_strobe[0]) cfg_enable <= write_data[0];
        end
        WORD_PENALTY_GROUND: begin
          if (write_strobe[0]) cfg_penalty_ground[7:0] <= write_data[7:0];
          if (write_strobe[1]) cfg_penalty_ground[15:8] <= write_data[15:8];
        end
        WORD_PENALTY_OBJECT: begin
          if (write_strobe[0]) cfg_penalty_object[7:0] <= write_data[7:0];
          if (write_strobe[1]) cfg_penalty_object[15:8] <= write_data[15:8];
        end
        WORD_PENALTY_SKY: begin
          if (write_strobe[0]) cfg_penalty_sky[7:0] <= write_data[7:0];
          if (write_strobe[1]) cfg_penalty_sky[15:8] <= write_data[15:8];
        end
        WORD_COST_CONFIG: begin
          if (write_strobe[0]) cfg_object_shift <= write_data[3:0];
          if (write_strobe[1]) cfg_confidence_min <= write_data[15:8];
        end
        WORD_MATCH_CONFIG: begin
          if (write_strobe[0]) cfg_depth_tol[7:0] <= write_data[7:0];
          if (write_strobe[1]) cfg_depth_tol[11:8] <= write_data[11:8];
          if (write_strobe[1]) cfg_height_tol[3:0] <= write_data[15:12];
          if (write_strobe[2]) cfg_height_tol[7:4] <= write_data[19:16];
          if (write_strobe[2]) cfg_flow_tol[3:0] <= write_data[23:20];
          if (write_strobe[3]) cfg_flow_tol[11:4] <= write_data[31:24];
        end
        default: begin
        end
      endcase
    end
  end

  // Interrupt status and enable
  logic        irq_write;
  logic        irq_enable_write;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;
  logic [3:0]  irq_status_next;
  logic [3:0]  irq_enable_next;

  assign irq_write = register_write & (write_address == WORD_IRQ_STATUS) & write_strobe[0];
  assign irq_enable_write = register_write & (write_address == WORD_IRQ_ENABLE) & write_strobe[0];
  assign irq_set = {slots_exhausted_event, labels_exhausted_event, frame_aborted_event, frame_done_event};
  assign irq_clear = irq_write ? write_data[3:0] : 4'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = irq_enable_write ? write_data[3:0] : irq_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_level <= |(irq_status_next & irq_enable_next);
    end
  end

endmodule
