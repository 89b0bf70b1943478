// SRAM macros for the proofs, whose read ports return any data

module sky130_sram_1kbyte_1rw1r_32x256_8 #(parameter VERBOSE = 0) (
  input clk0, input csb0, input web0, input [3:0] wmask0, input [7:0] addr0, input [31:0] din0,
  output [31:0] dout0, input clk1, input csb1, input [7:0] addr1, output [31:0] dout1);
  (* anyseq *) wire [31:0] data;
  assign dout0 = data;
  assign dout1 = 32'd0;
endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 #(parameter VERBOSE = 0) (
  input clk0, input csb0, input web0, input [3:0] wmask0, input [8:0] addr0, input [31:0] din0,
  output [31:0] dout0, input clk1, input csb1, input [8:0] addr1, output [31:0] dout1);
  (* anyseq *) wire [31:0] data;
  assign dout0 = data;
  assign dout1 = 32'd0;
endmodule

module sky130_sram_1kbyte_1rw1r_8x1024_8 #(parameter VERBOSE = 0) (
  input clk0, input csb0, input web0, input wmask0, input [9:0] addr0, input [7:0] din0,
  output [7:0] dout0, input clk1, input csb1, input [9:0] addr1, output [7:0] dout1);
  (* anyseq *) wire [7:0] data;
  assign dout0 = data;
  assign dout1 = 8'd0;
endmodule
