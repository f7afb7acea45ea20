// Fast phase loop filter

module fast_loop
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic signed [A_W-1:0] a_x,
  input  logic signed [B_W-1:0] b_x,
  input  logic signed [C_W-1:0] c_x,
  input  logic signed [A_W-1:0] a_y,
  input  logic signed [B_W-1:0] b_y,
  input  logic signed [C_W-1:0] c_y,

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
  input  logic [COUNT_W-1:0] offset_settle_reset,

  output logic state_valid,
  output logic [COEF_W-1:0] phi_x,
  output logic signed [COEF_W-1:0] slope_x,
  output logic signed [COEF_W-1:0] curve_x,
  output logic signed [COEF_W-1:0] nu_x,
  output logic [COEF_W-1:0] phi_y,
  output logic signed [COEF_W-1:0] slope_y,
  output logic signed [COEF_W-1:0] curve_y,
  output logic signed [COEF_W-1:0] nu_y,
  output logic hist_hold,
  output logic running_rise,

  output logic nu_sat,
  output logic b_sat,
  output logic c_sat,
  output logic sat_block
);

  localparam int NU_SUM_W = A_W + 1;
  localparam int B_SUM_W = B_W + 1;
  localparam int C_SUM_W = C_W + 1;

  logic signed [A_W-1:0] a_in [2];
  logic signed [B_W-1:0] b_in [2];
  logic signed [C_W-1:0] c_in [2];

  logic [COEF_W-1:0] phi [2];
  logic signed [COEF_W-1:0] slope [2];
  logic signed [COEF_W-1:0] curve [2];
  logic signed [COEF_W-1:0] nu [2];

  assign a_in[0] = a_x;
  assign a_in[1] = a_y;
  assign b_in[0] = b_x;
  assign b_in[1] = b_y;
  assign c_in[0] = c_x;
  assign c_in[1] = c_y;

  // Shift by the gains and add to the state
  logic sum_valid;
  logic signed [NU_SUM_W-1:0] nu_sum [2];
  logic [COEF_W-1:0] phi_part [2];
  logic signed [B_SUM_W-1:0] slope_sum [2];
  logic signed [C_SUM_W-1:0] curve_sum [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      nu_sum[p] <= nu[p] + (a_in[p] >>> ki);
      phi_part[p] <= phi[p] + COEF_W'(a_in[p] >>> kp);
      slope_sum[p] <= slope[p] + (b_in[p] >>> kb);
      curve_sum[p] <= curve[p] + (c_in[p] >>> kc);
    end
  end

  // Compare against the limits
  logic signed [NU_SUM_W-1:0] nu_bound;
  logic signed [B_SUM_W-1:0] slope_bound;
  logic signed [C_SUM_W-1:0] curve_bound;

  assign nu_bound = NU_SUM_W'(nu_limit);
  assign slope_bound = B_SUM_W'(b_limit);
  assign curve_bound = C_SUM_W'(c_limit);

  logic nu_over [2];
  logic nu_under [2];
  logic slope_over [2];
  logic slope_under [2];
  logic curve_over [2];
  logic curve_under [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      nu_over[p] = nu_sum[p] > nu_bound;
      nu_under[p] = nu_sum[p] < -nu_bound;
      slope_over[p] = slope_sum[p] > slope_bound;
      slope_under[p] = slope_sum[p] < -slope_bound;
      curve_over[p] = curve_sum[p] > curve_bound;
      curve_under[p] = curve_sum[p] < -curve_bound;
    end
  end

  // Clamp, and form Phi from all three outcomes of the nu clamp
  // Phi takes the clamped nu; the three sums run beside the compare to keep the clamp off the adder path.
  logic signed [COEF_W-1:0] nu_next [2];
  logic signed [COEF_W-1:0] slope_next [2];
  logic signed [COEF_W-1:0] curve_next [2];
  logic [COEF_W-1:0] phi_with_sum [2];
  logic [COEF_W-1:0] phi_with_max [2];
  logic [COEF_W-1:0] phi_with_min [2];
  logic [COEF_W-1:0] phi_next [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      phi_with_sum[p] = phi_part[p] + nu_sum[p][COEF_W-1:0];
      phi_with_max[p] = phi_part[p] + COEF_W'(nu_limit);
      phi_with_min[p] = phi_part[p] - COEF_W'(nu_limit);

      if (nu_over[p]) begin
        nu_next[p] = COEF_W'(nu_limit);
        phi_next[p] = phi_with_max[p];
      end else if (nu_under[p]) begin
        nu_next[p] = -COEF_W'(nu_limit);
        phi_next[p] = phi_with_min[p];
      end else begin
        nu_next[p] = nu_sum[p][COEF_W-1:0];
        phi_next[p] = phi_with_sum[p];
      end

      if (slope_over[p]) begin
        slope_next[p] = COEF_W'(b_limit);
      end else if (slope_under[p]) begin
        slope_next[p] = -COEF_W'(b_limit);
      end else begin
        slope_next[p] = slope_sum[p][COEF_W-1:0];
      end

      if (curve_over[p]) begin
        curve_next[p] = COEF_W'(c_limit);
      end else if (curve_under[p]) begin
        curve_next[p] = -COEF_W'(c_limit);
      end else begin
        curve_next[p] = curve_sum[p][COEF_W-1:0];
      end
    end
  end

  // Update the loop state once per block
  logic running;

  assign running = fast_en & ~freeze;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        phi[p] <= '0;
        slope[p] <= '0;
        curve[p] <= '0;
        nu[p] <= '0;
      end
    end else if (sum_valid && !fast_en) begin
      for (int p = 0; p < 2; p++) begin
        phi[p] <= '0;
        slope[p] <= '0;
        curve[p] <= '0;
        nu[p] <= '0;
      end
    end else if (sum_valid && running) begin
      for (int p = 0; p < 2; p++) begin
        phi[p] <= phi_next[p];
        slope[p] <= slope_next[p];
        curve[p] <= curve_next[p];
        nu[p] <= nu_next[p];
      end
    end
  end

  // Report clamps of this block to the status logic
  assign nu_sat = sum_valid & running & (nu_over[0] | nu_under[0] | nu_over[1] | nu_under[1]);
  assign b_sat = sum_valid & running & (slope_over[0] | slope_under[0] | slope_over[1] | slope_under[1]);
  assign c_sat = sum_valid & running & (curve_over[0] | curve_under[0] | curve_over[1] | curve_under[1]);
  assign sat_block = nu_sat | b_sat | c_sat;

  // Count down the offset settle and derive hist_hold
  logic previous_running;
  logic [COUNT_W-1:0] settle_count;
  logic [COUNT_W-1:0] settle_now;
  logic reload;

  assign reload = running & ~previous_running;
  assign settle_now = reload ? offset_settle : settle_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_valid <= 1'b0;
      running_rise <= 1'b0;
      previous_running <= 1'b1;
      settle_count <= offset_settle_reset;
      hist_hold <= 1'b1;
    end else begin
      state_valid <= sum_valid;
      running_rise <= sum_valid & reload;
      if (sum_valid) begin
        previous_running <= running;
        hist_hold <= ~running | (settle_now != '0);
        if (running && settle_now != '0) begin
          settle_count <= settle_now - 1'b1;
        end else begin
          settle_count <= settle_now;
        end
      end
    end
  end

  assign phi_x = phi[0];
  assign slope_x = slope[0];
  assign curve_x = curve[0];
  assign nu_x = nu[0];
  assign phi_y = phi[1];
  assign slope_y = slope[1];
  assign curve_y = curve[1];
  assign nu_y = nu[1];

endmodule
