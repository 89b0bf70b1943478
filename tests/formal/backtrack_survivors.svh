// Shadow of the backtrack control survivor, included before endmodule

`ifdef FORMAL
  // tag_valid[1] as the mutant holds it, written from tag_valid[0] in reset cycles as well
  logic tag_every_cycle;
  logic started = 1'b0;
  logic reset_before = 1'b0;
  logic reset_earlier = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_before <= reset;
    reset_earlier <= reset_before;
    tag_every_cycle <= tag_valid[0];
  end

  // The interface holds the reset pin for 16 cycles and the synchronizer keeps that length, so a
  // reset of two cycles or more is assumed.
  // SHORT_RESET drops that assumption for the negative control.
  always @(*) begin
    if (!started)
      assume (reset);
`ifndef SHORT_RESET
    if (started && reset_before && !reset)
      assume (reset_earlier);
`endif
  end

  always @(*) begin
    if (started && !reset)
      assert (tag_every_cycle == tag_valid[1]);
  end
`endif
