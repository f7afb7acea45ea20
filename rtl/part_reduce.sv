// Partition sum reduction

module part_reduce
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic block_done,
  input  logic signed [LANES-1:0][LANE_S0_W-1:0] lane_x0,
  input  logic signed [LANES-1:0][LANE_S1_W-1:0] lane_x1,
  input  logic signed [LANES-1:0][LANE_S2_W-1:0] lane_x2,
  input  logic signed [LANES-1:0][LANE_S0_W-1:0] lane_y0,
  input  logic signed [LANES-1:0][LANE_S1_W-1:0] lane_y1,
  input  logic signed [LANES-1:0][LANE_S2_W-1:0] lane_y2,
  output logic sum_valid,
  output logic signed [PART_S0_W-1:0] sum_x0,
  output logic signed [PART_S1_W-1:0] sum_x1,
  output logic signed [PART_S2_W-1:0] sum_x2,
  output logic signed [PART_S0_W-1:0] sum_y0,
  output logic signed [PART_S1_W-1:0] sum_y1,
  output logic signed [PART_S2_W-1:0] sum_y2
);

  // add the lanes
  logic signed [PART_S0_W-1:0] total_x0;
  logic signed [PART_S1_W-1:0] total_x1;
  logic signed [PART_S2_W-1:0] total_x2;
  logic signed [PART_S0_W-1:0] total_y0;
  logic signed [PART_S1_W-1:0] total_y1;
  logic signed [PART_S2_W-1:0] total_y2;

  always_comb begin
    total_x0 = '0;
    total_x1 = '0;
    total_x2 = '0;
    total_y0 = '0;
    total_y1 = '0;
    total_y2 = '0;
    for (int l = 0; l < LANES; l++) begin
      total_x0 += PART_S0_W'($signed(lane_x0[l]));
      total_x1 += PART_S1_W'($signed(lane_x1[l]));
      total_x2 += PART_S2_W'($signed(lane_x2[l]));
      total_y0 += PART_S0_W'($signed(lane_y0[l]));
      total_y1 += PART_S1_W'($signed(lane_y1[l]));
      total_y2 += PART_S2_W'($signed(lane_y2[l]));
    end
  end

  // register the reduction and the output
  logic reduce_gclk;
  logic output_gclk;
  logic reduced;

  logic signed [PART_S0_W-1:0] reduced_x0;
  logic signed [PART_S1_W-1:0] reduced_x1;
  logic signed [PART_S2_W-1:0] reduced_x2;
  logic signed [PART_S0_W-1:0] reduced_y0;
  logic signed [PART_S1_W-1:0] reduced_y1;
  logic signed [PART_S2_W-1:0] reduced_y2;

  clock_gate u_reduce_gate (
    .clk         (clk),
    .enable      (block_done),
    .test_enable (scan_en),
    .gclk        (reduce_gclk)
  );

  always_ff @(posedge reduce_gclk) begin
    reduced_x0 <= total_x0;
    reduced_x1 <= total_x1;
    reduced_x2 <= total_x2;
    reduced_y0 <= total_y0;
    reduced_y1 <= total_y1;
    reduced_y2 <= total_y2;
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (reduced),
    .test_enable (scan_en),
    .gclk        (output_gclk)
  );

  always_ff @(posedge output_gclk) begin
    sum_x0 <= reduced_x0;
    sum_x1 <= reduced_x1;
    sum_x2 <= reduced_x2;
    sum_y0 <= reduced_y0;
    sum_y1 <= reduced_y1;
    sum_y2 <= reduced_y2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduced <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      reduced <= block_done;
      sum_valid <= reduced;
    end
  end

endmodule
