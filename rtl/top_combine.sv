// Block combine and settings shadow

module top_combine
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic low_both_valid,
  input  logic low_any_valid,
  input  logic signed [PART_S0_W:0] low_x0,
  input  logic signed [PART_S1_W:0] low_x1,
  input  logic signed [PART_S2_W:0] low_x2,
  input  logic signed [PART_S0_W:0] low_y0,
  input  logic signed [PART_S1_W:0] low_y1,
  input  logic signed [PART_S2_W:0] low_y2,

  input  logic high_both_valid,
  input  logic high_any_valid,
  input  logic signed [PART_S0_W:0] high_x0,
  input  logic signed [PART_S1_W:0] high_x1,
  input  logic signed [PART_S2_W:0] high_x2,
  input  logic signed [PART_S0_W:0] high_y0,
  input  logic signed [PART_S1_W:0] high_y1,
  input  logic signed [PART_S2_W:0] high_y2,

  // settings as they stand in the register file
  input  logic fast_en,
  input  logic slow_en,
  input  logic offset_en,
  input  logic freeze,
  input  logic [GAIN_W-1:0] kp,
  input  logic [GAIN_W-1:0] ki,
  input  logic [GAIN_W-1:0] kb,
  input  logic [GAIN_W-1:0] kc,
  input  logic [GAIN_W-1:0] kcd,
  input  logic [LIMIT_W-1:0] nu_limit,
  input  logic [LIMIT_W-1:0] b_limit,
  input  logic [LIMIT_W-1:0] c_limit,
  input  logic [LIMIT_W-1:0] cd_step_limit,
  input  logic [COUNT_W-1:0] cd_interval,
  input  logic [COUNT_W-1:0] cd_settle,
  input  logic [COUNT_W-1:0] offset_settle,

  output logic block_start,
  output logic mismatch,

  output logic block_valid,
  output logic signed [TOP_S0_W-1:0] sum_x0,
  output logic signed [TOP_S1_W-1:0] sum_x1,
  output logic signed [TOP_S2_W-1:0] sum_x2,
  output logic signed [TOP_S0_W-1:0] sum_y0,
  output logic signed [TOP_S1_W-1:0] sum_y1,
  output logic signed [TOP_S2_W-1:0] sum_y2,

  output logic shadow_fast_en,
  output logic shadow_slow_en,
  output logic shadow_offset_en,
  output logic shadow_freeze,
  output logic [GAIN_W-1:0] shadow_kp,
  output logic [GAIN_W-1:0] shadow_ki,
  output logic [GAIN_W-1:0] shadow_kb,
  output logic [GAIN_W-1:0] shadow_kc,
  output logic [GAIN_W-1:0] shadow_kcd,
  output logic [LIMIT_W-1:0] shadow_nu_limit,
  output logic [LIMIT_W-1:0] shadow_b_limit,
  output logic [LIMIT_W-1:0] shadow_c_limit,
  output logic [LIMIT_W-1:0] shadow_cd_step_limit,
  output logic [COUNT_W-1:0] shadow_cd_interval,
  output logic [COUNT_W-1:0] shadow_cd_settle,
  output logic [COUNT_W-1:0] shadow_offset_settle
);

  // Check that all four partitions closed the same block
  assign block_start = low_both_valid & high_both_valid;
  assign mismatch = (low_any_valid | high_any_valid) & ~block_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= block_start;
    end
  end

  // Add the two pairs
  always_ff @(posedge clk) begin
    sum_x0 <= low_x0 + high_x0;
    sum_x1 <= low_x1 + high_x1;
    sum_x2 <= low_x2 + high_x2;
    sum_y0 <= low_y0 + high_y0;
    sum_y1 <= low_y1 + high_y1;
    sum_y2 <= low_y2 + high_y2;
  end

  // Take the settings shadow at each block start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_fast_en <= CTRL_RESET[0];
      shadow_slow_en <= CTRL_RESET[1];
      shadow_offset_en <= CTRL_RESET[2];
      shadow_freeze <= CTRL_RESET[3];
      shadow_kp <= KP_RESET;
      shadow_ki <= KI_RESET;
      shadow_kb <= KB_RESET;
      shadow_kc <= KC_RESET;
      shadow_kcd <= KCD_RESET;
      shadow_nu_limit <= LIMIT_RESET;
      shadow_b_limit <= LIMIT_RESET;
      shadow_c_limit <= LIMIT_RESET;
      shadow_cd_step_limit <= LIMIT_RESET;
      shadow_cd_interval <= CD_INTERVAL_RESET;
      shadow_cd_settle <= CD_SETTLE_RESET;
      shadow_offset_settle <= OFFSET_SETTLE_RESET;
    end else if (block_start) begin
      shadow_fast_en <= fast_en;
      shadow_slow_en <= slow_en;
      shadow_offset_en <= offset_en;
      shadow_freeze <= freeze;
      shadow_kp <= kp;
      shadow_ki <= ki;
      shadow_kb <= kb;
      shadow_kc <= kc;
      shadow_kcd <= kcd;
      shadow_nu_limit <= nu_limit;
      shadow_b_limit <= b_limit;
      shadow_c_limit <= c_limit;
      shadow_cd_step_limit <= cd_step_limit;
      shadow_cd_interval <= cd_interval;
      shadow_cd_settle <= cd_settle;
      shadow_offset_settle <= offset_settle;
    end
  end

endmodule
