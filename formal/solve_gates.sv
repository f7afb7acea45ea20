// Solve's clock gates against open gates

module solve_gates
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic block_valid,
  input  logic signed [TOP_S0_W-1:0] sum_x0,
  input  logic signed [TOP_S1_W-1:0] sum_x1,
  input  logic signed [TOP_S2_W-1:0] sum_x2,
  input  logic signed [TOP_S0_W-1:0] sum_y0,
  input  logic signed [TOP_S1_W-1:0] sum_y1,
  input  logic signed [TOP_S2_W-1:0] sum_y2,
  input  logic fast_en,
  input  logic freeze,
  input  logic [GAIN_W-1:0] kp,
  input  logic [GAIN_W-1:0] ki,
  input  logic [GAIN_W-1:0] kb,
  input  logic [GAIN_W-1:0] kc,
  input  logic [LIMIT_W-1:0] nu_limit,
  input  logic [LIMIT_W-1:0] b_limit,
  input  logic [LIMIT_W-1:0] c_limit,
  input  logic [COUNT_W-1:0] offset_settle,
  input  logic [COUNT_W-1:0] offset_settle_reset
);

  // Start in reset
  // Registers power up free in both copies, and the first clock edge comes with rst_n low. In the top this is
  // core_rst_n, which follows the port's reset by four edges.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Solves and fast loop as in the top, with the gates as designed
  logic gated_valid;
  logic signed [A_W-1:0] gated_a_x;
  logic signed [B_W-1:0] gated_b_x;
  logic signed [C_W-1:0] gated_c_x;
  logic signed [A_W-1:0] gated_a_y;
  logic signed [B_W-1:0] gated_b_y;
  logic signed [C_W-1:0] gated_c_y;

  top_solve gated_x (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(block_valid),
    .s0(sum_x0), .s1(sum_x1), .s2(sum_x2),
    .out_valid(gated_valid), .a_q8(gated_a_x), .b_q14(gated_b_x), .c_q20(gated_c_x)
  );

  top_solve gated_y (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(block_valid),
    .s0(sum_y0), .s1(sum_y1), .s2(sum_y2),
    .out_valid(), .a_q8(gated_a_y), .b_q14(gated_b_y), .c_q20(gated_c_y)
  );

  fast_loop gated_loop (
    .clk(clk), .rst_n(rst_n), .in_valid(gated_valid),
    .a_x(gated_a_x), .b_x(gated_b_x), .c_x(gated_c_x), .a_y(gated_a_y), .b_y(gated_b_y), .c_y(gated_c_y),
    .fast_en, .freeze, .kp, .ki, .kb, .kc, .nu_limit, .b_limit, .c_limit, .offset_settle, .offset_settle_reset,
    .state_valid(), .phi_x(), .slope_x(), .curve_x(), .nu_x(), .phi_y(), .slope_y(), .curve_y(), .nu_y(),
    .hist_hold(), .running_rise(), .nu_sat(), .b_sat(), .c_sat(), .sat_block()
  );

  // The same with the gates held open (top_solve_open, the solve built with CPE_PROOF_GATES_OPEN)
  logic open_valid;
  logic signed [A_W-1:0] open_a_x;
  logic signed [B_W-1:0] open_b_x;
  logic signed [C_W-1:0] open_c_x;
  logic signed [A_W-1:0] open_a_y;
  logic signed [B_W-1:0] open_b_y;
  logic signed [C_W-1:0] open_c_y;

  top_solve_open open_x (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(block_valid),
    .s0(sum_x0), .s1(sum_x1), .s2(sum_x2),
    .out_valid(open_valid), .a_q8(open_a_x), .b_q14(open_b_x), .c_q20(open_c_x)
  );

  top_solve_open open_y (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(block_valid),
    .s0(sum_y0), .s1(sum_y1), .s2(sum_y2),
    .out_valid(), .a_q8(open_a_y), .b_q14(open_b_y), .c_q20(open_c_y)
  );

  fast_loop open_loop (
    .clk(clk), .rst_n(rst_n), .in_valid(open_valid),
    .a_x(open_a_x), .b_x(open_b_x), .c_x(open_c_x), .a_y(open_a_y), .b_y(open_b_y), .c_y(open_c_y),
    .fast_en, .freeze, .kp, .ki, .kb, .kc, .nu_limit, .b_limit, .c_limit, .offset_settle, .offset_settle_reset,
    .state_valid(), .phi_x(), .slope_x(), .curve_x(), .nu_x(), .phi_y(), .slope_y(), .curve_y(), .nu_y(),
    .hist_hold(), .running_rise(), .nu_sat(), .b_sat(), .c_sat(), .sat_block()
  );

  // Check each stage of both solves where the next stage reads it
  // A gated stage may differ from the open one between blocks, but never at an edge that loads the next stage. The
  // fast loop takes its valid from the X solve, so both solves must step together.
  always_comb begin
    if (started) begin
      assert (gated_x.valid_line == gated_y.valid_line);
      assert (gated_x.valid_line == open_x.valid_line);
      if (gated_x.valid_line[0]) begin
        assert (gated_x.u_mult_a0.partial == open_x.u_mult_a0.partial);
        assert (gated_x.u_mult_a2.partial == open_x.u_mult_a2.partial);
        assert (gated_x.u_mult_b1.partial == open_x.u_mult_b1.partial);
        assert (gated_x.u_mult_c2.partial == open_x.u_mult_c2.partial);
        assert (gated_x.u_mult_c0.partial == open_x.u_mult_c0.partial);
      end
      if (gated_x.valid_line[1]) begin
        assert (gated_x.product_a0 == open_x.product_a0);
        assert (gated_x.product_a2 == open_x.product_a2);
        assert (gated_x.product_b1 == open_x.product_b1);
        assert (gated_x.product_c2 == open_x.product_c2);
        assert (gated_x.product_c0 == open_x.product_c0);
      end
      if (gated_x.valid_line[2]) begin
        assert (gated_x.a_q8 == open_x.a_q8);
        assert (gated_x.b_q14 == open_x.b_q14);
        assert (gated_x.c_q20 == open_x.c_q20);
      end
      assert (gated_y.valid_line == open_y.valid_line);
      if (gated_y.valid_line[0]) begin
        assert (gated_y.u_mult_a0.partial == open_y.u_mult_a0.partial);
        assert (gated_y.u_mult_a2.partial == open_y.u_mult_a2.partial);
        assert (gated_y.u_mult_b1.partial == open_y.u_mult_b1.partial);
        assert (gated_y.u_mult_c2.partial == open_y.u_mult_c2.partial);
        assert (gated_y.u_mult_c0.partial == open_y.u_mult_c0.partial);
      end
      if (gated_y.valid_line[1]) begin
        assert (gated_y.product_a0 == open_y.product_a0);
        assert (gated_y.product_a2 == open_y.product_a2);
        assert (gated_y.product_b1 == open_y.product_b1);
        assert (gated_y.product_c2 == open_y.product_c2);
        assert (gated_y.product_c0 == open_y.product_c0);
      end
      if (gated_y.valid_line[2]) begin
        assert (gated_y.a_q8 == open_y.a_q8);
        assert (gated_y.b_q14 == open_y.b_q14);
        assert (gated_y.c_q20 == open_y.c_q20);
      end
    end
  end

  // Check the fast loop's sums where its update reads them, and its whole state
  always_comb begin
    if (started) begin
      assert (gated_loop.sum_valid == open_loop.sum_valid);
      for (int p = 0; p < 2; p++) begin
        if (gated_loop.sum_valid) begin
          assert (gated_loop.nu_sum[p] == open_loop.nu_sum[p]);
          assert (gated_loop.phi_part[p] == open_loop.phi_part[p]);
          assert (gated_loop.slope_sum[p] == open_loop.slope_sum[p]);
          assert (gated_loop.curve_sum[p] == open_loop.curve_sum[p]);
        end
        assert (gated_loop.phi[p] == open_loop.phi[p]);
        assert (gated_loop.slope[p] == open_loop.slope[p]);
        assert (gated_loop.curve[p] == open_loop.curve[p]);
        assert (gated_loop.nu[p] == open_loop.nu[p]);
      end
      assert (gated_loop.state_valid == open_loop.state_valid);
      assert (gated_loop.running_rise == open_loop.running_rise);
      assert (gated_loop.previous_running == open_loop.previous_running);
      assert (gated_loop.settle_count == open_loop.settle_count);
      assert (gated_loop.hist_hold == open_loop.hist_hold);
    end
  end

  // Check the fast loop's clamp flags
  // With its state above they make up every output of the fast loop, which alone reads the solves.
  always_comb begin
    if (started) begin
      assert (gated_loop.nu_sat == open_loop.nu_sat);
      assert (gated_loop.b_sat == open_loop.b_sat);
      assert (gated_loop.c_sat == open_loop.c_sat);
      assert (gated_loop.sat_block == open_loop.sat_block);
    end
  end

endmodule
