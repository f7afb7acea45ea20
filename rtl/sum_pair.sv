// Partition pair sums

module sum_pair
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic west_valid,
  input  logic signed [PART_S0_W-1:0] west_x0,
  input  logic signed [PART_S1_W-1:0] west_x1,
  input  logic signed [PART_S2_W-1:0] west_x2,
  input  logic signed [PART_S0_W-1:0] west_y0,
  input  logic signed [PART_S1_W-1:0] west_y1,
  input  logic signed [PART_S2_W-1:0] west_y2,

  input  logic east_valid,
  input  logic signed [PART_S0_W-1:0] east_x0,
  input  logic signed [PART_S1_W-1:0] east_x1,
  input  logic signed [PART_S2_W-1:0] east_x2,
  input  logic signed [PART_S0_W-1:0] east_y0,
  input  logic signed [PART_S1_W-1:0] east_y1,
  input  logic signed [PART_S2_W-1:0] east_y2,

  output logic both_valid,
  output logic any_valid,
  output logic signed [PART_S0_W:0] pair_x0,
  output logic signed [PART_S1_W:0] pair_x1,
  output logic signed [PART_S2_W:0] pair_x2,
  output logic signed [PART_S0_W:0] pair_y0,
  output logic signed [PART_S1_W:0] pair_y1,
  output logic signed [PART_S2_W:0] pair_y2
);

  // Register the pair's valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      both_valid <= 1'b0;
      any_valid <= 1'b0;
    end else begin
      both_valid <= west_valid & east_valid;
      any_valid <= west_valid | east_valid;
    end
  end

  // Add the pair exactly
  always_ff @(posedge clk) begin
    pair_x0 <= west_x0 + east_x0;
    pair_x1 <= west_x1 + east_x1;
    pair_x2 <= west_x2 + east_x2;
    pair_y0 <= west_y0 + east_y0;
    pair_y1 <= west_y1 + east_y1;
    pair_y2 <= west_y2 + east_y2;
  end

endmodule
