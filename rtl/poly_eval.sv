// Phase polynomial evaluator

module poly_eval (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [23:0] phi,
  input  logic signed [23:0] slope,
  input  logic signed [23:0] curve,
  input  logic signed [7:0]  frequency,
  input  logic        [13:0] frequency_sq,
  output logic        [15:0] phase
);

  // form the products
  logic        [23:0] phi_hold;
  logic signed [31:0] slope_term;
  logic signed [31:0] curve_low;
  logic signed [31:0] curve_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phi_hold <= '0;
      slope_term <= '0;
      curve_low <= '0;
      curve_high <= '0;
    end else begin
      phi_hold <= phi;
      slope_term <= slope * frequency;
      curve_low <= curve * $signed({1'b0, frequency_sq[6:0]});
      curve_high <= curve * $signed({1'b0, frequency_sq[13:7]});
    end
  end

  // sum in Q.20 and round to the phase
  logic [35:0] total;

  assign total = {phi_hold, 12'b0}
               + {slope_term[29:0], 6'b0}
               + 36'(curve_low)
               + {curve_high[28:0], 7'b0}
               + 36'h0_0008_0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= total[35:20];
    end
  end

endmodule
