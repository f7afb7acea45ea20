// Estimate lane

module cpe_lane
  import cpe_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
`ifdef CPE_GATED_CLOCKS
  input  logic               scan_en,
`endif
  input  logic [1:0]         part_id,
  input  logic [31:0]        phasor,

  // unwrap set, tags and stream index by stage
  input  logic [CYCLE_W-1:0] cycle_e1,
  input  logic [CYCLE_W-1:0] cycle_e2,
  input  logic [23:0]        unwrap_phi,
  input  logic signed [23:0] unwrap_slope,
  input  logic signed [23:0] unwrap_curve,
  input  logic               offset_gate_e11,
  input  logic [CYCLE_W-1:0] cycle_e11,
  input  logic               taken_e12,
  input  logic [CYCLE_W-1:0] cycle_e12,
  input  logic [CYCLE_W-1:0] cycle_e13,
  input  logic               taken_e14,
  input  logic [CYCLE_W-1:0] cycle_e14,

  // history
  input  logic               read_group,
  input  logic               capture_group,
  input  logic [CYCLE_W-1:0] capture_cycle,
  input  logic               count_leaving,
  input  logic [BANKS-1:0]   bank_ce,
  input  logic               bank_we,
  input  logic [7:0]         bank_addr,

  // correction set and rotation
  input  logic [CYCLE_W-1:0] rotation,
  input  logic [CYCLE_W-1:0] rotation_s1,
  input  logic               correction_gate,
  input  logic [23:0]        correction_phi,
  input  logic signed [23:0] correction_slope,
  input  logic signed [23:0] correction_curve,

  output logic signed [LANE_S0_W-1:0] sum_x0,
  output logic signed [LANE_S1_W-1:0] sum_x1,
  output logic signed [LANE_S2_W-1:0] sum_x2,
  output logic signed [LANE_S0_W-1:0] sum_y0,
  output logic signed [LANE_S1_W-1:0] sum_y1,
  output logic signed [LANE_S2_W-1:0] sum_y2,
  output logic [PHASE_W-1:0] correction
);

  localparam int LANE_W = $clog2(LANES);

  // The lane's subband for block cycle or rotation index c is
  // 32 * part_id + (c * LANES + LANE) mod 32. Its frequency term 2k - 127 is
  // odd and its square is 1 modulo 8, so registers hold only the upper bits.
  function automatic logic signed [6:0] half_frequency_of(input logic [1:0] part, input logic [CYCLE_W-1:0] index);
    logic [6:0] subband;
    subband = {part, index[CYCLE_W-2:0], LANE_W'(LANE)};
    return {~subband[6], subband[5:0]};
  endfunction

  function automatic logic [10:0] square_high_of(input logic signed [6:0] half);
    logic signed [7:0] frequency;
    logic        [6:0] magnitude;
    logic       [13:0] square;
    frequency = {half, 1'b1};
    magnitude = frequency[7] ? 7'(-frequency) : frequency[6:0];
    square = magnitude * magnitude;
    return square[13:3];
  endfunction

  // extract the phase
  logic [PHASE_W-1:0] theta;

  cordic_atan u_cordic (
    .clk    (clk),
    .phasor (phasor),
    .theta  (theta)
  );

  // predict the phase with the block's unwrap set
  logic [10:0]        unwrap_frequency_sq;
  logic [PHASE_W-1:0] prediction;

  always_ff @(posedge clk) begin
    unwrap_frequency_sq <= square_high_of(half_frequency_of(part_id, cycle_e1));
  end

  poly_eval u_unwrap_eval (
    .clk          (clk),
    .rst_n        (rst_n),
    .phi          (unwrap_phi),
    .slope        (unwrap_slope),
    .curve        (unwrap_curve),
    .frequency    ({half_frequency_of(part_id, cycle_e2), 1'b1}),
    .frequency_sq ({unwrap_frequency_sq, 3'b001}),
    .phase        (prediction)
  );

  // align the prediction with theta
  localparam int PREDICTION_DELAY = THETA_LATENCY - 4;

  logic [PHASE_W-1:0] prediction_delay [PREDICTION_DELAY];

  always_ff @(posedge clk) begin
    prediction_delay[0] <= prediction;
    for (int k = 1; k < PREDICTION_DELAY; k++) begin
      prediction_delay[k] <= prediction_delay[k-1];
    end
  end

  // unwrap against prediction plus offset and restore the offset
  logic signed [PHASE_W-1:0]    unwrap_mean;
  logic signed [PHASE_W-1:0]    unwrap_offset;
  logic [PHASE_W-1:0]           difference;
  logic signed [PHASE_W:0]      distance;
  logic signed [RESIDUAL_W-1:0] residual;

  assign unwrap_offset = offset_gate_e11 ? unwrap_mean : '0;
  assign difference = theta - prediction_delay[PREDICTION_DELAY-1];
  assign distance = $signed({difference[PHASE_W-1], difference}) - $signed({unwrap_offset[PHASE_W-1], unwrap_offset});

  // The residual keeps the 16 bits of theta minus prediction. Only its sign
  // bit moves when theta minus prediction minus offset leaves 16 bits.
  always_ff @(posedge clk) begin
    residual <= {difference[PHASE_W-1] ^ distance[PHASE_W] ^ distance[PHASE_W-1], difference};
  end

  // weight the residual
  logic signed [RESIDUAL_W-1:0] residual_e13;
  logic signed [RESIDUAL_W-1:0] residual_e14;
  logic signed [24:0] linear_e13;
  logic signed [24:0] linear_e14;
  logic signed [31:0] quadratic_e14;

  always_ff @(posedge clk) begin
    residual_e13 <= residual;
    linear_e13 <= $signed({half_frequency_of(part_id, cycle_e12), 1'b1}) * residual;
    residual_e14 <= residual_e13;
    linear_e14 <= linear_e13;
    quadratic_e14 <= $signed({half_frequency_of(part_id, cycle_e13), 1'b1}) * linear_e13;
  end

  // accumulate per polarization
  logic load;
  logic polarization_y;

  assign load = cycle_e14[CYCLE_W-2:0] == '0;
  assign polarization_y = cycle_e14[CYCLE_W-1];

`ifdef CPE_GATED_CLOCKS
  // Clock each polarization's sums only at the edges that add to them
  logic sum_x_gclk;
  logic sum_y_gclk;

  clock_gate u_sum_x_gate (
    .clk         (clk),
    .enable      (taken_e14 && !polarization_y),
    .test_enable (scan_en),
    .gclk        (sum_x_gclk)
  );

  clock_gate u_sum_y_gate (
    .clk         (clk),
    .enable      (taken_e14 && polarization_y),
    .test_enable (scan_en),
    .gclk        (sum_y_gclk)
  );

  always_ff @(posedge sum_x_gclk) begin
`else
  always_ff @(posedge clk) begin
`endif
    if (taken_e14 && !polarization_y) begin
      if (load) begin
        sum_x0 <= LANE_S0_W'(residual_e14);
        sum_x1 <= LANE_S1_W'(linear_e14);
        sum_x2 <= LANE_S2_W'(quadratic_e14);
      end else begin
        sum_x0 <= sum_x0 + LANE_S0_W'(residual_e14);
        sum_x1 <= sum_x1 + LANE_S1_W'(linear_e14);
        sum_x2 <= sum_x2 + LANE_S2_W'(quadratic_e14);
      end
    end
  end

`ifdef CPE_GATED_CLOCKS
  always_ff @(posedge sum_y_gclk) begin
`else
  always_ff @(posedge clk) begin
`endif
    if (taken_e14 && polarization_y) begin
      if (load) begin
        sum_y0 <= LANE_S0_W'(residual_e14);
        sum_y1 <= LANE_S1_W'(linear_e14);
        sum_y2 <= LANE_S2_W'(quadratic_e14);
      end else begin
        sum_y0 <= sum_y0 + LANE_S0_W'(residual_e14);
        sum_y1 <= sum_y1 + LANE_S1_W'(linear_e14);
        sum_y2 <= sum_y2 + LANE_S2_W'(quadratic_e14);
      end
    end
  end

  // keep the history and running means
  logic signed [PHASE_W-1:0] correction_mean;

  lane_history u_history (
    .clk               (clk),
    .rst_n             (rst_n),
`ifdef CPE_GATED_CLOCKS
    .scan_en           (scan_en),
`endif
    .entry_valid       (taken_e12),
    .entry_cycle       (cycle_e12),
    .entry             (residual),
    .read_group        (read_group),
    .read_cycle        (cycle_e11),
    .capture_group     (capture_group),
    .capture_cycle     (capture_cycle),
    .count_leaving     (count_leaving),
    .bank_ce           (bank_ce),
    .bank_we           (bank_we),
    .bank_addr         (bank_addr),
    .unwrap_stream     (cycle_e11),
    .correction_stream (rotation),
    .unwrap_offset     (unwrap_mean),
    .correction_offset (correction_mean)
  );

  // evaluate the correction in rotation order
  logic [10:0]        rotation_frequency_sq;
  logic [23:0]        correction_base;
  logic [PHASE_W-1:0] correction_phase;

  // Add the offset to Phi in Q16.8 as the set is taken, so that the
  // evaluator returns the whole correction. The offset never reaches the
  // rounding bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation_frequency_sq <= '0;
      correction_base <= '0;
    end else begin
      rotation_frequency_sq <= square_high_of(half_frequency_of(part_id, rotation));
      correction_base <= correction_phi + {correction_gate ? correction_mean : 16'sd0, 8'b0};
    end
  end

  poly_eval u_correction_eval (
    .clk          (clk),
    .rst_n        (rst_n),
    .phi          (correction_base),
    .slope        (correction_slope),
    .curve        (correction_curve),
    .frequency    ({half_frequency_of(part_id, rotation_s1), 1'b1}),
    .frequency_sq ({rotation_frequency_sq, 3'b001}),
    .phase        (correction_phase)
  );

  // The last register only carries the correction to the output pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correction <= '0;
    end else begin
      correction <= correction_phase;
    end
  end

endmodule
