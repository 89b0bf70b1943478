// Reset synchronizer with test bypass
module stx_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // No asynchronous clear, so both stages can settle after reset_n falls.
  always_ff @(posedge clk) begin
    first_stage <= reset_n;
    second_stage <= first_stage;
  end

  // The tester drives the reset pin directly in test mode.
  assign reset = test_mode ? ~reset_n : ~second_stage;

endmodule
