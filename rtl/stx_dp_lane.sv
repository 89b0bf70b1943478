// One DP lane: the three segment costs of one candidate a cycle and the cheapest class.
// The candidate comes from the lane's select register in the window. Both products are split into
// two partial products that are summed a stage later, which keeps every stage within one cycle at
// the slow corner. Length, history index and zero flag ride along for the add in stx_dp_best.
module stx_dp_lane
  import stx_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        select_valid,
  input  logic [4:0]  select_length,
  input  logic [4:0]  select_index,
  input  logic        select_zero,
  input  logic [SD_WIDTH-1:0] select_top_sd,
  input  logic [SQ_WIDTH-1:0] select_top_sq,
  input  logic [SK_WIDTH-1:0] select_top_sk,
  input  logic [GR_WIDTH-1:0] select_top_gr,
  input  logic [SD_WIDTH-1:0] select_bottom_sd,
  input  logic [SQ_WIDTH-1:0] select_bottom_sq,
  input  logic [SK_WIDTH-1:0] select_bottom_sk,
  input  logic [GR_WIDTH-1:0] select_bottom_gr,

  input  logic [15:0] frame_penalty_ground,
  input  logic [15:0] frame_penalty_object,
  input  logic [15:0] frame_penalty_sky,
  input  logic [3:0]  frame_object_shift,

  output logic        cost_valid,
  output logic [4:0]  cost_length,
  output logic [4:0]  cost_index,
  output logic        cost_zero,
  output logic [1:0]  cost_class,
  output logic [SEGMENT_COST_WIDTH-1:0] cost_value
);

  localparam int STAGES = 7;

  // Lane clock
  // The gate also opens during reset, because the valid flags are reset synchronously on this clock.
  logic [STAGES-1:0] stage_valid;
  logic lane_clock;

  stx_clock_gate lane_gate (
    .clk         (clk),
    .enable      (reset || select_valid || (stage_valid != '0)),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], select_valid};
    end
  end

  assign cost_valid = stage_valid[STAGES-1];

  // Candidate tag
  logic [4:0] tag_length [STAGES];
  logic [4:0] tag_index [STAGES];
  logic       tag_zero [STAGES];

  always_ff @(posedge lane_clock) begin
    tag_length[0] <= select_length;
    tag_index[0] <= select_index;
    tag_zero[0] <= select_zero;
    for (int i = 1; i < STAGES; i++) begin
      tag_length[i] <= tag_length[i-1];
      tag_index[i] <= tag_index[i-1];
      tag_zero[i] <= tag_zero[i-1];
    end
  end

  assign cost_length = tag_length[STAGES-1];
  assign cost_index = tag_index[STAGES-1];
  assign cost_zero = tag_zero[STAGES-1];

  // Stage 1: segment sums
  // Over at most 24 cells the differences fit 17, 29, 15 and 17 bits.
  logic [16:0] delta_sd [4];
  logic [28:0] delta_sq [4];
  logic [14:0] delta_sk;
  logic [16:0] delta_gr;
  logic [16:0] reciprocal;

  always_ff @(posedge lane_clock) begin
    delta_sd[0] <= 17'(select_top_sd - select_bottom_sd);
    delta_sq[0] <= 29'(select_top_sq - select_bottom_sq);
    delta_sk <= 15'(select_top_sk - select_bottom_sk);
    delta_gr <= 17'(select_top_gr - select_bottom_gr);
    reciprocal <= recip(select_length);
    for (int i = 1; i < 4; i++) begin
      delta_sd[i] <= delta_sd[i-1];
      delta_sq[i] <= delta_sq[i-1];
    end
  end

  // Stage 2: halves of the mean product, ground and sky costs
  logic [25:0] mean_low;
  logic [24:0] mean_high;
  logic [17:0] ground_cost [4];
  logic [16:0] sky_cost [4];

  always_ff @(posedge lane_clock) begin
    mean_low <= delta_sd[0] * reciprocal[8:0];
    mean_high <= delta_sd[0] * reciprocal[16:9];
    ground_cost[0] <= 18'(delta_gr) + 18'(frame_penalty_ground);
    sky_cost[0] <= 17'(delta_sk) + 17'(frame_penalty_sky);
    for (int i = 1; i < 4; i++) begin
      ground_cost[i] <= ground_cost[i-1];
      sky_cost[i] <= sky_cost[i-1];
    end
  end

  // Stage 3: mean
  logic [28:0] mean_product;
  logic [12:0] mean;

  assign mean_product = 29'(mean_low) + (29'(mean_high) << 9);

  always_ff @(posedge lane_clock) begin
    mean <= mean_product[28:16];
  end

  // Stage 4: halves of the object product
  logic [23:0] object_low;
  logic [22:0] object_high;

  always_ff @(posedge lane_clock) begin
    object_low <= delta_sd[2] * mean[6:0];
    object_high <= delta_sd[2] * mean[12:7];
  end

  // Stage 5: variance
  logic [29:0] variance_difference;
  logic [28:0] variance;

  assign variance_difference = 30'(delta_sq[3]) - 30'(object_low) - (30'(object_high) << 7);

  always_ff @(posedge lane_clock) begin
    variance <= variance_difference[29] ? '0 : variance_difference[28:0];
  end

  // Stage 6: object cost and the cheaper of ground and sky
  logic [28:0] variance_shifted;
  logic [19:0] variance_limited;
  logic [SEGMENT_COST_WIDTH-1:0] object_cost;
  logic [SEGMENT_COST_WIDTH-1:0] side_cost;
  logic [1:0] side_class;

  assign variance_shifted = variance >> frame_object_shift;
  assign variance_limited = (variance_shifted[28:20] != '0) ? '1 : variance_shifted[19:0];

  always_ff @(posedge lane_clock) begin
    object_cost <= SEGMENT_COST_WIDTH'(variance_limited) + SEGMENT_COST_WIDTH'(frame_penalty_object);
    if (18'(sky_cost[3]) < ground_cost[3]) begin
      side_cost <= SEGMENT_COST_WIDTH'(sky_cost[3]);
      side_class <= CLASS_SKY;
    end else begin
      side_cost <= SEGMENT_COST_WIDTH'(ground_cost[3]);
      side_class <= CLASS_GROUND;
    end
  end

  // Stage 7: cheapest class
  // On equal costs ground beats object and object beats sky.
  always_ff @(posedge lane_clock) begin
    if (object_cost < side_cost || (object_cost == side_cost && side_class == CLASS_SKY)) begin
      cost_value <= object_cost;
      cost_class <= CLASS_OBJECT;
    end else begin
      cost_value <= side_cost;
      cost_class <= side_class;
    end
  end

endmodule
