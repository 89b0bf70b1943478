// 512 x 32 single-port wrapper around the OpenRAM macro
module stx_sram_512x32 (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        write,
  input  logic [3:0]  write_mask,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;
  logic        read_pending;

  // Port 1 is unused and held deselected.
  sky130_sram_2kbyte_1rw1r_32x512_8 #(
    .VERBOSE (0)
  ) macro (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (write_mask),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // Read capture
  // dout0 changes after the falling edge, so it is taken one full cycle after the macro sampled the read.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_data <= '0;
    end else begin
      read_pending <= enable & ~write;
      if (read_pending) begin
        read_data <= macro_data;
      end
    end
  end

endmodule
