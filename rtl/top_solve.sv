// Fixed solve for one polarization

module top_solve
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
`ifdef CPE_GATED_CLOCKS
  input  logic scan_en,
`endif
  input  logic in_valid,
  input  logic signed [TOP_S0_W-1:0] s0,
  input  logic signed [TOP_S1_W-1:0] s1,
  input  logic signed [TOP_S2_W-1:0] s2,
  output logic out_valid,
  output logic signed [A_W-1:0] a_q8,
  output logic signed [B_W-1:0] b_q14,
  output logic signed [C_W-1:0] c_q20
);

  // round(F4 * 2^36 / D), round(F2 * 2^36 / D), round(2^44 / F2), round(N * 2^49 / D), round(F2 * 2^49 / D)
  localparam logic [30:0] K_A0 = 31'd1208082462;
  localparam logic [16:0] K_A2 = 17'd122910;
  localparam logic [24:0] K_B1 = 25'd25167360;
  localparam logic [17:0] K_C2 = 18'd184376;
  localparam logic [29:0] K_C0 = 30'd1006878780;

  localparam int PA0_W = TOP_S0_W + 31;
  localparam int PA2_W = TOP_S2_W + 17;
  localparam int PB1_W = TOP_S1_W + 25;
  localparam int PC2_W = TOP_S2_W + 18;
  localparam int PC0_W = TOP_S0_W + 30;

  logic signed [PA0_W-1:0] product_a0;
  logic signed [PA2_W-1:0] product_a2;
  logic signed [PB1_W-1:0] product_b1;
  logic signed [PC2_W-1:0] product_c2;
  logic signed [PC0_W-1:0] product_c0;

`ifdef CPE_GATED_CLOCKS
  // Clock each register stage only at the edge where its block passes: the products at block_valid, their sums
  // one edge later and the results one edge after that. The valid line stays on the free clock.
  // CPE_PROOF_GATES_OPEN, set only by the equivalence proof against release 1.2, holds the three gates open so that
  // every stage loads at each edge as the release's does.
  logic [2:0] valid_line;
  logic       product_gclk;
  logic       total_gclk;
  logic       result_gclk;

  clock_gate u_product_gate (
    .clk         (clk),
`ifdef CPE_PROOF_GATES_OPEN
    .enable      (1'b1),
`else
    .enable      (in_valid),
`endif
    .test_enable (scan_en),
    .gclk        (product_gclk)
  );

  clock_gate u_total_gate (
    .clk         (clk),
`ifdef CPE_PROOF_GATES_OPEN
    .enable      (1'b1),
`else
    .enable      (valid_line[0]),
`endif
    .test_enable (scan_en),
    .gclk        (total_gclk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
`ifdef CPE_PROOF_GATES_OPEN
    .enable      (1'b1),
`else
    .enable      (valid_line[1]),
`endif
    .test_enable (scan_en),
    .gclk        (result_gclk)
  );

`endif
  // Form the five constant products over two cycles
  const_mult #(.IN_W(TOP_S0_W), .K_W(31), .K(K_A0)) u_mult_a0 (
`ifdef CPE_GATED_CLOCKS
    .clk(product_gclk),
    .total_clk(total_gclk),
`else
    .clk(clk),
`endif
    .operand(s0),
    .product(product_a0)
  );

  const_mult #(.IN_W(TOP_S2_W), .K_W(17), .K(K_A2)) u_mult_a2 (
`ifdef CPE_GATED_CLOCKS
    .clk(product_gclk),
    .total_clk(total_gclk),
`else
    .clk(clk),
`endif
    .operand(s2),
    .product(product_a2)
  );

  const_mult #(.IN_W(TOP_S1_W), .K_W(25), .K(K_B1)) u_mult_b1 (
`ifdef CPE_GATED_CLOCKS
    .clk(product_gclk),
    .total_clk(total_gclk),
`else
    .clk(clk),
`endif
    .operand(s1),
    .product(product_b1)
  );

  const_mult #(.IN_W(TOP_S2_W), .K_W(18), .K(K_C2)) u_mult_c2 (
`ifdef CPE_GATED_CLOCKS
    .clk(product_gclk),
    .total_clk(total_gclk),
`else
    .clk(clk),
`endif
    .operand(s2),
    .product(product_c2)
  );

  const_mult #(.IN_W(TOP_S0_W), .K_W(30), .K(K_C0)) u_mult_c0 (
`ifdef CPE_GATED_CLOCKS
    .clk(product_gclk),
    .total_clk(total_gclk),
`else
    .clk(clk),
`endif
    .operand(s0),
    .product(product_c0)
  );

  // Difference and scale in the third cycle
  localparam int DIFF_W = 58;

  logic signed [DIFF_W-1:0] diff_a;
  logic signed [DIFF_W-1:0] diff_b;
  logic signed [DIFF_W-1:0] diff_c;

  assign diff_a = (product_a0 - product_a2) >>> 28;
  assign diff_b = product_b1 >>> 30;
  assign diff_c = (product_c2 - product_c0) >>> 29;

  // The sums' widths bound every result, so the upper bits are dropped.
`ifdef CPE_GATED_CLOCKS
  always_ff @(posedge result_gclk) begin
`else
  always_ff @(posedge clk) begin
`endif
    a_q8 <= diff_a[A_W-1:0];
    b_q14 <= diff_b[B_W-1:0];
    c_q20 <= diff_c[C_W-1:0];
  end

  // Carry the valid bit alongside
`ifndef CPE_GATED_CLOCKS
  logic [2:0] valid_line;
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= 3'b000;
    end else begin
      valid_line <= {valid_line[1:0], in_valid};
    end
  end

  assign out_valid = valid_line[2];

endmodule
