// Shared widths, codes and tables of stx
package stx_pkg;

  // Record types
  localparam logic [1:0] RECORD_STIXEL = 2'd0;
  localparam logic [1:0] RECORD_OBJECT = 2'd1;
  localparam logic [1:0] RECORD_TRAILER = 2'd2;

  // Stixel classes
  localparam logic [1:0] CLASS_GROUND = 2'd0;
  localparam logic [1:0] CLASS_OBJECT = 2'd1;
  localparam logic [1:0] CLASS_SKY = 2'd2;

  // Column and frame geometry
  localparam int ROWS = 256;
  localparam int COLUMNS = 384;
  localparam int MAX_LENGTH = 24;

  // Prefix sum widths
  localparam int SD_WIDTH = 20;
  localparam int SQ_WIDTH = 32;
  localparam int SK_WIDTH = 18;
  localparam int GR_WIDTH = 20;
  localparam int SF_WIDTH = 20;

  // Cost widths
  localparam int SEGMENT_COST_WIDTH = 21;
  localparam int TOTAL_COST_WIDTH = 29;

  // Grouping
  localparam int LABELS = 1024;
  localparam int SLOTS = 256;

  // ceil(65536 / length) for segment lengths 1 to 24
  function automatic logic [16:0] recip(input logic [4:0] length);
    case (length)
      5'd1: recip = 17'd65536;
      5'd2: recip = 17'd32768;
      5'd3: recip = 17'd21846;
      5'd4: recip = 17'd16384;
      5'd5: recip = 17'd13108;
      5'd6: recip = 17'd10923;
      5'd7: recip = 17'd9363;
      5'd8: recip = 17'd8192;
      5'd9: recip = 17'd7282;
      5'd10: recip = 17'd6554;
      5'd11: recip = 17'd5958;
      5'd12: recip = 17'd5462;
      5'd13: recip = 17'd5042;
      5'd14: recip = 17'd4682;
      5'd15: recip = 17'd4370;
      5'd16: recip = 17'd4096;
      5'd17: recip = 17'd3856;
      5'd18: recip = 17'd3641;
      5'd19: recip = 17'd3450;
      5'd20: recip = 17'd3277;
      5'd21: recip = 17'd3121;
      5'd22: recip = 17'd2979;
      5'd23: recip = 17'd2850;
      5'd24: recip = 17'd2731;
      default: recip = 17'd0;
    endcase
  endfunction

endpackage
