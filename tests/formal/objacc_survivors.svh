// Shadow of the two objacc control survivors, included before endmodule

`ifdef FORMAL
  // Registers as the mutants hold them, loaded in every cycle instead of only in STATE_DIFFERENCE
  logic       negative_every_cycle;
  logic [9:0] divisor_every_cycle;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    negative_every_cycle <= disparity_difference[15];
    divisor_every_cycle <= {1'b0, entry_count} + {1'b0, operand_weight};
    started <= 1'b1;
  end

  always @(*) begin
    if (!started)
      assume (reset);
  end

  // Every read of the two registers
  // The negative control compares in STATE_DIFFERENCE, where the copies are allowed to differ.
  always @(*) begin
`ifdef NEGATIVE_CONTROL
    if (started && !reset && state == STATE_DIFFERENCE)
`else
    if (started && !reset && state == STATE_ROUND)
`endif
      assert (negative_every_cycle == disparity_negative);
    if (started && !reset && (state == STATE_DIVIDE || state == STATE_UPDATE))
      assert (divisor_every_cycle == divisor);
  end
`endif
