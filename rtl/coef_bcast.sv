// Coefficient broadcast register

module coef_bcast
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic state_valid,
  input  logic [COEF_W-1:0] phi_x,
  input  logic [COEF_W-1:0] slope_x,
  input  logic [COEF_W-1:0] curve_x,
  input  logic [COEF_W-1:0] phi_y,
  input  logic [COEF_W-1:0] slope_y,
  input  logic [COEF_W-1:0] curve_y,
  input  logic offset_en,
  input  logic hist_hold,

  output logic coef_valid,
  output logic [COEF_W-1:0] coef_phi_x,
  output logic [COEF_W-1:0] coef_b_x,
  output logic [COEF_W-1:0] coef_c_x,
  output logic [COEF_W-1:0] coef_phi_y,
  output logic [COEF_W-1:0] coef_b_y,
  output logic [COEF_W-1:0] coef_c_y,
  output logic coef_offset_en,
  output logic coef_hist_hold
);

  // Load the new set after each loop update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_phi_x <= '0;
      coef_b_x <= '0;
      coef_c_x <= '0;
      coef_phi_y <= '0;
      coef_b_y <= '0;
      coef_c_y <= '0;
      coef_offset_en <= 1'b1;
      coef_hist_hold <= 1'b1;
    end else begin
      coef_valid <= state_valid;
      if (state_valid) begin
        coef_phi_x <= phi_x;
        coef_b_x <= slope_x;
        coef_c_x <= curve_x;
        coef_phi_y <= phi_y;
        coef_b_y <= slope_y;
        coef_c_y <= curve_y;
        coef_offset_en <= offset_en;
        coef_hist_hold <= hist_hold;
      end
    end
  end

endmodule
