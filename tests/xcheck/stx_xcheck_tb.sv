// Four-state reset check of stx, in which no control output may be X or Z after reset
`timescale 1ns / 1ps

module stx_xcheck_tb;

  localparam realtime CORE_HALF = 6.33;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 300;
  localparam int TIMEOUT_CYCLES = 200;
  localparam logic [31:0] ID_VALUE = 32'h5354_0003;

  logic        clk_core = 1'b0;
  logic        clk_ctrl = 1'b0;
  logic        rst_core_n;
  logic        rst_ctrl_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [1:0]  s_axis_tuser;

  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic        irq;

  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;

  stx dut (.*);

  // Clocks
  // The first rising edges coincide, so every clk_ctrl rising edge is in the same time step
  // as a clk_core rising edge and the cross-domain paths see no race.
  initial begin
    #(CORE_HALF);
    forever begin
      clk_core = 1'b1;
      #(CORE_HALF);
      clk_core = 1'b0;
      #(CORE_HALF);
    end
  end

  initial begin
    #(CORE_HALF);
    forever begin
      clk_ctrl = 1'b1;
      #(2 * CORE_HALF);
      clk_ctrl = 1'b0;
      #(2 * CORE_HALF);
    end
  end

  // Output checks
  int core_edges = -1;
  int ctrl_edges = -1;
  int failures = 0;
  bit x_reported = 1'b0;

  always @(negedge rst_core_n) core_edges = 0;
  always @(negedge rst_ctrl_n) ctrl_edges = 0;
  always @(posedge clk_core) if (core_edges >= 0 && core_edges < 3) core_edges++;
  always @(posedge clk_ctrl) if (ctrl_edges >= 0 && ctrl_edges < 3) ctrl_edges++;

  // irq registers the control domain's interrupt level at clk_core edges, so it is known from the first
  // clk_core edge after the control domain's reset is seen, and a core reset alone leaves it known.
  bit irq_armed = 1'b0;
  bit irq_known = 1'b0;

  always @(negedge rst_ctrl_n) begin
    irq_armed = 1'b0;
    irq_known = 1'b0;
  end
  always @(negedge clk_core) if (ctrl_edges >= 3) irq_armed = 1'b1;
  always @(posedge clk_core) if (irq_armed) irq_known = 1'b1;

  task automatic fail(input string message);
    $display("FAIL: %t: %s", $realtime, message);
    failures++;
  endtask

  function automatic string unknown_outputs(input bit core_known, input bit ctrl_known, input bit irq_checked);
    string names = "";
    if (irq_checked && $isunknown(irq)) names = {names, " irq"};
    if (core_known) begin
      if ($isunknown(s_axis_tready)) names = {names, " s_axis_tready"};
      if ($isunknown(m_axis_tvalid)) names = {names, " m_axis_tvalid"};
      if ($isunknown(m_axis_tlast)) names = {names, " m_axis_tlast"};
      if ($isunknown(scan_out)) names = {names, " scan_out"};
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) names = {names, " m_axis_tdata"};
    end
    if (ctrl_known) begin
      if ($isunknown(s_axil_awready)) names = {names, " s_axil_awready"};
      if ($isunknown(s_axil_wready)) names = {names, " s_axil_wready"};
      if ($isunknown(s_axil_bvalid)) names = {names, " s_axil_bvalid"};
      if ($isunknown(s_axil_arready)) names = {names, " s_axil_arready"};
      if ($isunknown(s_axil_rvalid)) names = {names, " s_axil_rvalid"};
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) names = {names, " s_axil_bresp"};
      if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata)) names = {names, " s_axil_rdata"};
      if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rresp)) names = {names, " s_axil_rresp"};
    end
    return names;
  endfunction

  // Outputs are sampled mid-cycle, after the inputs of the cycle have settled.
  // Only the first failing sample is reported to keep the log short.
  always @(negedge clk_core) begin
    string names;
    names = unknown_outputs(core_edges >= 3, ctrl_edges >= 3, irq_known);
    if (names != "" && !x_reported) begin
      x_reported = 1'b1;
      fail($sformatf("unknown output(s):%s", names));
    end
  end

  // Bus tasks
  task automatic after_edge(input bit ctrl);
    if (ctrl) @(posedge clk_ctrl);
    else @(posedge clk_core);
    #1;
  endtask

  typedef enum {AR, R, AW, W, B, BEAT} channel_t;

  function automatic bit accepted(input channel_t channel);
    case (channel)
      AR:      return s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1;
      R:       return s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1;
      AW:      return s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1;
      W:       return s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1;
      B:       return s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1;
      default: return s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    endcase
  endfunction

  task automatic wait_handshake(input channel_t channel);
    int cycles = 0;
    do begin
      if (channel == BEAT) @(posedge clk_core);
      else @(posedge clk_ctrl);
      cycles++;
    end while (!accepted(channel) && cycles < TIMEOUT_CYCLES);
    if (!accepted(channel)) fail($sformatf("%s handshake timed out", channel.name()));
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    after_edge(1);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    wait_handshake(AR);
    #1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    wait_handshake(R);
    data = s_axil_rdata;
    resp = s_axil_rresp;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    after_edge(1);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    fork
      begin
        wait_handshake(AW);
        #1;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 'x;
      end
      begin
        wait_handshake(W);
        #1;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = 'x;
        s_axil_wstrb = 'x;
      end
    join
    wait_handshake(B);
    if (s_axil_bresp !== 2'd0) fail($sformatf("write of 0x%03h got BRESP %b", address, s_axil_bresp));
  endtask

  // Stimulus
  // Every input except the clocks is X for the first two cycles. The sink readies stay X
  // until the resets are released, and data, address and strobe inputs are X whenever
  // their valid is low.
  initial begin
    logic [31:0] data;
    logic [1:0]  resp;

    $timeformat(-9, 2, " ns", 0);

    // Reset
    repeat (2) @(posedge clk_core);
    #2;
    rst_core_n = 1'b0;
    rst_ctrl_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;

    // Both minimum lengths come to 16 clk_core cycles, so the pins rise together, 2 ns after an edge.
    #(CORE_RESET_CYCLES * 2 * CORE_HALF);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    m_axis_tready = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk_core);

    // ID read
    axil_read(12'h030, data, resp);
    if (data !== ID_VALUE || resp !== 2'd0)
      fail($sformatf("ID read 0x%08h with RRESP %b, expected 0x%08h with OKAY", data, resp, ID_VALUE));

    // Start-of-frame beat
    // ENABLE is set first because a start-of-frame beat is discarded while it is clear.
    axil_write(12'h000, 32'h1);
    repeat (8) @(posedge clk_core);
    after_edge(0);
    s_axis_tdata = {12'd0, 8'd200, 12'd320};
    s_axis_tlast = 1'b0;
    s_axis_tuser = 2'b01;
    s_axis_tvalid = 1'b1;
    wait_handshake(BEAT);
    #1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tlast = 'x;
    s_axis_tuser = 'x;

    repeat (IDLE_CYCLES) @(posedge clk_core);

    // Core reset alone: the control domain and irq stay known throughout
    if (!irq_known) fail("irq was never checked");
    after_edge(0);
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_core);
    if (!irq_known) fail("irq was not checked through the core reset");

    if (failures == 0) begin
      $display("PASS: control outputs known from the third edge after reset, irq from the first clk_core edge after the control reset, and through a core reset alone, ID 0x%08h", data);
      $finish;
    end
    $fatal(1, "%0d failure(s)", failures);
  end

  initial begin
    #(20 * IDLE_CYCLES * 2 * CORE_HALF);
    fail("simulation did not finish");
    $fatal(1);
  end

endmodule
