// Tracker top level

module cpe_top
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic s_axi_aresetn,

  input  logic [3:0] pe_valid,
  input  logic [3:0] pe_sob,
  input  logic [4*LANES*32-1:0] pe_data,
  output logic [3:0] corr_valid,
  output logic [3:0] corr_first,
  output logic [4*LANES*16-1:0] corr_data,

  input  logic sym_in_valid,
  input  logic [SYMBOL_W-1:0] sym_in_data,
  output logic sym_out_valid,
  output logic [SYMBOL_W-1:0] sym_out_data,

  output logic cd_upd_valid,
  output logic [63:0] cd_upd_data,
  input  logic cd_upd_ready,

  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,

  input  logic scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int PART_PE_W = LANES * 32;
  localparam int PART_CORR_W = LANES * 16;

  // Delay the core reset
  logic core_rst_n;
  logic core_ready;

  reset_ctrl u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .core_ready(core_ready)
  );

  // Partitions, west to east
  logic [3:0] part_sum_valid;
  logic signed [PART_S0_W-1:0] part_x0 [4];
  logic signed [PART_S1_W-1:0] part_x1 [4];
  logic signed [PART_S2_W-1:0] part_x2 [4];
  logic signed [PART_S0_W-1:0] part_y0 [4];
  logic signed [PART_S1_W-1:0] part_y1 [4];
  logic signed [PART_S2_W-1:0] part_y2 [4];
  logic [3:0] part_frame_err;
  logic [3:0] part_hist_full;

  logic coef_valid;
  logic [COEF_W-1:0] coef_phi_x;
  logic [COEF_W-1:0] coef_b_x;
  logic [COEF_W-1:0] coef_c_x;
  logic [COEF_W-1:0] coef_phi_y;
  logic [COEF_W-1:0] coef_b_y;
  logic [COEF_W-1:0] coef_c_y;
  logic coef_offset_en;
  logic coef_hist_hold;

  cpe_part u_part0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .part_id(2'd0),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .pe_valid(pe_valid[0]),
    .pe_sob(pe_sob[0]),
    .pe_data(pe_data[0*PART_PE_W +: PART_PE_W]),
    .corr_valid(corr_valid[0]),
    .corr_first(corr_first[0]),
    .corr_data(corr_data[0*PART_CORR_W +: PART_CORR_W]),
    .sum_valid(part_sum_valid[0]),
    .sum_x0(part_x0[0]),
    .sum_x1(part_x1[0]),
    .sum_x2(part_x2[0]),
    .sum_y0(part_y0[0]),
    .sum_y1(part_y1[0]),
    .sum_y2(part_y2[0]),
    .frame_err(part_frame_err[0]),
    .hist_full(part_hist_full[0]),
    .coef_valid(coef_valid),
    .coef_phi_x(coef_phi_x),
    .coef_b_x(coef_b_x),
    .coef_c_x(coef_c_x),
    .coef_phi_y(coef_phi_y),
    .coef_b_y(coef_b_y),
    .coef_c_y(coef_c_y),
    .coef_offset_en(coef_offset_en),
    .coef_hist_hold(coef_hist_hold)
  );

  cpe_part u_part1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .part_id(2'd1),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .pe_valid(pe_valid[1]),
    .pe_sob(pe_sob[1]),
    .pe_data(pe_data[1*PART_PE_W +: PART_PE_W]),
    .corr_valid(corr_valid[1]),
    .corr_first(corr_first[1]),
    .corr_data(corr_data[1*PART_CORR_W +: PART_CORR_W]),
    .sum_valid(part_sum_valid[1]),
    .sum_x0(part_x0[1]),
    .sum_x1(part_x1[1]),
    .sum_x2(part_x2[1]),
    .sum_y0(part_y0[1]),
    .sum_y1(part_y1[1]),
    .sum_y2(part_y2[1]),
    .frame_err(part_frame_err[1]),
    .hist_full(part_hist_full[1]),
    .coef_valid(coef_valid),
    .coef_phi_x(coef_phi_x),
    .coef_b_x(coef_b_x),
    .coef_c_x(coef_c_x),
    .coef_phi_y(coef_phi_y),
    .coef_b_y(coef_b_y),
    .coef_c_y(coef_c_y),
    .coef_offset_en(coef_offset_en),
    .coef_hist_hold(coef_hist_hold)
  );

  cpe_part u_part2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .part_id(2'd2),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .pe_valid(pe_valid[2]),
    .pe_sob(pe_sob[2]),
    .pe_data(pe_data[2*PART_PE_W +: PART_PE_W]),
    .corr_valid(corr_valid[2]),
    .corr_first(corr_first[2]),
    .corr_data(corr_data[2*PART_CORR_W +: PART_CORR_W]),
    .sum_valid(part_sum_valid[2]),
    .sum_x0(part_x0[2]),
    .sum_x1(part_x1[2]),
    .sum_x2(part_x2[2]),
    .sum_y0(part_y0[2]),
    .sum_y1(part_y1[2]),
    .sum_y2(part_y2[2]),
    .frame_err(part_frame_err[2]),
    .hist_full(part_hist_full[2]),
    .coef_valid(coef_valid),
    .coef_phi_x(coef_phi_x),
    .coef_b_x(coef_b_x),
    .coef_c_x(coef_c_x),
    .coef_phi_y(coef_phi_y),
    .coef_b_y(coef_b_y),
    .coef_c_y(coef_c_y),
    .coef_offset_en(coef_offset_en),
    .coef_hist_hold(coef_hist_hold)
  );

  cpe_part u_part3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .part_id(2'd3),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .pe_valid(pe_valid[3]),
    .pe_sob(pe_sob[3]),
    .pe_data(pe_data[3*PART_PE_W +: PART_PE_W]),
    .corr_valid(corr_valid[3]),
    .corr_first(corr_first[3]),
    .corr_data(corr_data[3*PART_CORR_W +: PART_CORR_W]),
    .sum_valid(part_sum_valid[3]),
    .sum_x0(part_x0[3]),
    .sum_x1(part_x1[3]),
    .sum_x2(part_x2[3]),
    .sum_y0(part_y0[3]),
    .sum_y1(part_y1[3]),
    .sum_y2(part_y2[3]),
    .frame_err(part_frame_err[3]),
    .hist_full(part_hist_full[3]),
    .coef_valid(coef_valid),
    .coef_phi_x(coef_phi_x),
    .coef_b_x(coef_b_x),
    .coef_c_x(coef_c_x),
    .coef_phi_y(coef_phi_y),
    .coef_b_y(coef_b_y),
    .coef_c_y(coef_c_y),
    .coef_offset_en(coef_offset_en),
    .coef_hist_hold(coef_hist_hold)
  );

  // The top's own chains are stitched after placement
  assign scan_out[TOP_CHAINS-1:32] = '0;

  // Add partitions in pairs near their channels
  logic low_both_valid;
  logic low_any_valid;
  logic signed [PART_S0_W:0] low_x0;
  logic signed [PART_S1_W:0] low_x1;
  logic signed [PART_S2_W:0] low_x2;
  logic signed [PART_S0_W:0] low_y0;
  logic signed [PART_S1_W:0] low_y1;
  logic signed [PART_S2_W:0] low_y2;
  logic high_both_valid;
  logic high_any_valid;
  logic signed [PART_S0_W:0] high_x0;
  logic signed [PART_S1_W:0] high_x1;
  logic signed [PART_S2_W:0] high_x2;
  logic signed [PART_S0_W:0] high_y0;
  logic signed [PART_S1_W:0] high_y1;
  logic signed [PART_S2_W:0] high_y2;

  sum_pair u_pair_low (
    .clk(clk),
    .rst_n(core_rst_n),
    .west_valid(part_sum_valid[0]),
    .west_x0(part_x0[0]),
    .west_x1(part_x1[0]),
    .west_x2(part_x2[0]),
    .west_y0(part_y0[0]),
    .west_y1(part_y1[0]),
    .west_y2(part_y2[0]),
    .east_valid(part_sum_valid[1]),
    .east_x0(part_x0[1]),
    .east_x1(part_x1[1]),
    .east_x2(part_x2[1]),
    .east_y0(part_y0[1]),
    .east_y1(part_y1[1]),
    .east_y2(part_y2[1]),
    .both_valid(low_both_valid),
    .any_valid(low_any_valid),
    .pair_x0(low_x0),
    .pair_x1(low_x1),
    .pair_x2(low_x2),
    .pair_y0(low_y0),
    .pair_y1(low_y1),
    .pair_y2(low_y2)
  );

  sum_pair u_pair_high (
    .clk(clk),
    .rst_n(core_rst_n),
    .west_valid(part_sum_valid[2]),
    .west_x0(part_x0[2]),
    .west_x1(part_x1[2]),
    .west_x2(part_x2[2]),
    .west_y0(part_y0[2]),
    .west_y1(part_y1[2]),
    .west_y2(part_y2[2]),
    .east_valid(part_sum_valid[3]),
    .east_x0(part_x0[3]),
    .east_x1(part_x1[3]),
    .east_x2(part_x2[3]),
    .east_y0(part_y0[3]),
    .east_y1(part_y1[3]),
    .east_y2(part_y2[3]),
    .both_valid(high_both_valid),
    .any_valid(high_any_valid),
    .pair_x0(high_x0),
    .pair_x1(high_x1),
    .pair_x2(high_x2),
    .pair_y0(high_y0),
    .pair_y1(high_y1),
    .pair_y2(high_y2)
  );

  // Register file settings
  logic fast_en;
  logic slow_en;
  logic offset_en;
  logic freeze;
  logic [GAIN_W-1:0] kp;
  logic [GAIN_W-1:0] ki;
  logic [GAIN_W-1:0] kb;
  logic [GAIN_W-1:0] kc;
  logic [GAIN_W-1:0] kcd;
  logic [LIMIT_W-1:0] nu_limit;
  logic [LIMIT_W-1:0] b_limit;
  logic [LIMIT_W-1:0] c_limit;
  logic [LIMIT_W-1:0] cd_step_limit;
  logic [COUNT_W-1:0] cd_interval;
  logic [COUNT_W-1:0] cd_settle;
  logic [COUNT_W-1:0] offset_settle;

  logic shadow_fast_en;
  logic shadow_slow_en;
  logic shadow_offset_en;
  logic shadow_freeze;
  logic [GAIN_W-1:0] shadow_kp;
  logic [GAIN_W-1:0] shadow_ki;
  logic [GAIN_W-1:0] shadow_kb;
  logic [GAIN_W-1:0] shadow_kc;
  logic [GAIN_W-1:0] shadow_kcd;
  logic [LIMIT_W-1:0] shadow_nu_limit;
  logic [LIMIT_W-1:0] shadow_b_limit;
  logic [LIMIT_W-1:0] shadow_c_limit;
  logic [LIMIT_W-1:0] shadow_cd_step_limit;
  logic [COUNT_W-1:0] shadow_cd_interval;
  logic [COUNT_W-1:0] shadow_cd_settle;
  logic [COUNT_W-1:0] shadow_offset_settle;

  // Combine the pairs and take the settings shadow
  logic block_start;
  logic mismatch;
  logic block_valid;
  logic signed [TOP_S0_W-1:0] sum_x0;
  logic signed [TOP_S1_W-1:0] sum_x1;
  logic signed [TOP_S2_W-1:0] sum_x2;
  logic signed [TOP_S0_W-1:0] sum_y0;
  logic signed [TOP_S1_W-1:0] sum_y1;
  logic signed [TOP_S2_W-1:0] sum_y2;

  top_combine u_combine (
    .clk(clk),
    .rst_n(core_rst_n),
    .low_both_valid(low_both_valid),
    .low_any_valid(low_any_valid),
    .low_x0(low_x0),
    .low_x1(low_x1),
    .low_x2(low_x2),
    .low_y0(low_y0),
    .low_y1(low_y1),
    .low_y2(low_y2),
    .high_both_valid(high_both_valid),
    .high_any_valid(high_any_valid),
    .high_x0(high_x0),
    .high_x1(high_x1),
    .high_x2(high_x2),
    .high_y0(high_y0),
    .high_y1(high_y1),
    .high_y2(high_y2),
    .fast_en(fast_en),
    .slow_en(slow_en),
    .offset_en(offset_en),
    .freeze(freeze),
    .kp(kp),
    .ki(ki),
    .kb(kb),
    .kc(kc),
    .kcd(kcd),
    .nu_limit(nu_limit),
    .b_limit(b_limit),
    .c_limit(c_limit),
    .cd_step_limit(cd_step_limit),
    .cd_interval(cd_interval),
    .cd_settle(cd_settle),
    .offset_settle(offset_settle),
    .block_start(block_start),
    .mismatch(mismatch),
    .block_valid(block_valid),
    .sum_x0(sum_x0),
    .sum_x1(sum_x1),
    .sum_x2(sum_x2),
    .sum_y0(sum_y0),
    .sum_y1(sum_y1),
    .sum_y2(sum_y2),
    .shadow_fast_en(shadow_fast_en),
    .shadow_slow_en(shadow_slow_en),
    .shadow_offset_en(shadow_offset_en),
    .shadow_freeze(shadow_freeze),
    .shadow_kp(shadow_kp),
    .shadow_ki(shadow_ki),
    .shadow_kb(shadow_kb),
    .shadow_kc(shadow_kc),
    .shadow_kcd(shadow_kcd),
    .shadow_nu_limit(shadow_nu_limit),
    .shadow_b_limit(shadow_b_limit),
    .shadow_c_limit(shadow_c_limit),
    .shadow_cd_step_limit(shadow_cd_step_limit),
    .shadow_cd_interval(shadow_cd_interval),
    .shadow_cd_settle(shadow_cd_settle),
    .shadow_offset_settle(shadow_offset_settle)
  );

  // Solve each polarization
  logic solve_valid_x;
  logic signed [A_W-1:0] a_x;
  logic signed [B_W-1:0] b_x;
  logic signed [C_W-1:0] c_x;
  logic signed [A_W-1:0] a_y;
  logic signed [B_W-1:0] b_y;
  logic signed [C_W-1:0] c_y;

  top_solve u_solve_x (
    .clk(clk),
    .rst_n(core_rst_n),
`ifdef CPE_GATED_CLOCKS
    .scan_en(scan_en),
`endif
    .in_valid(block_valid),
    .s0(sum_x0),
    .s1(sum_x1),
    .s2(sum_x2),
    .out_valid(solve_valid_x),
    .a_q8(a_x),
    .b_q14(b_x),
    .c_q20(c_x)
  );

  top_solve u_solve_y (
    .clk(clk),
    .rst_n(core_rst_n),
`ifdef CPE_GATED_CLOCKS
    .scan_en(scan_en),
`endif
    .in_valid(block_valid),
    .s0(sum_y0),
    .s1(sum_y1),
    .s2(sum_y2),
    .out_valid(),
    .a_q8(a_y),
    .b_q14(b_y),
    .c_q20(c_y)
  );

  // Fast loop
  logic state_valid;
  logic [COEF_W-1:0] phi_x;
  logic signed [COEF_W-1:0] slope_x;
  logic signed [COEF_W-1:0] curve_x;
  logic signed [COEF_W-1:0] nu_x;
  logic [COEF_W-1:0] phi_y;
  logic signed [COEF_W-1:0] slope_y;
  logic signed [COEF_W-1:0] curve_y;
  logic signed [COEF_W-1:0] nu_y;
  logic hist_hold;
  logic running_rise;
  logic nu_sat;
  logic b_sat;
  logic c_sat;
  logic sat_block;

  fast_loop u_fast_loop (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(solve_valid_x),
    .a_x(a_x),
    .b_x(b_x),
    .c_x(c_x),
    .a_y(a_y),
    .b_y(b_y),
    .c_y(c_y),
    .fast_en(shadow_fast_en),
    .freeze(shadow_freeze),
    .kp(shadow_kp),
    .ki(shadow_ki),
    .kb(shadow_kb),
    .kc(shadow_kc),
    .nu_limit(shadow_nu_limit),
    .b_limit(shadow_b_limit),
    .c_limit(shadow_c_limit),
    .offset_settle(shadow_offset_settle),
    .offset_settle_reset(offset_settle),
    .state_valid(state_valid),
    .phi_x(phi_x),
    .slope_x(slope_x),
    .curve_x(curve_x),
    .nu_x(nu_x),
    .phi_y(phi_y),
    .slope_y(slope_y),
    .curve_y(curve_y),
    .nu_y(nu_y),
    .hist_hold(hist_hold),
    .running_rise(running_rise),
    .nu_sat(nu_sat),
    .b_sat(b_sat),
    .c_sat(c_sat),
    .sat_block(sat_block)
  );

  // Broadcast the new coefficients
  coef_bcast u_coef_bcast (
    .clk(clk),
    .rst_n(core_rst_n),
    .state_valid(state_valid),
    .phi_x(phi_x),
    .slope_x(slope_x),
    .curve_x(curve_x),
    .phi_y(phi_y),
    .slope_y(slope_y),
    .curve_y(curve_y),
    .offset_en(shadow_offset_en),
    .hist_hold(hist_hold),
    .coef_valid(coef_valid),
    .coef_phi_x(coef_phi_x),
    .coef_b_x(coef_b_x),
    .coef_c_x(coef_c_x),
    .coef_phi_y(coef_phi_y),
    .coef_b_y(coef_b_y),
    .coef_c_y(coef_c_y),
    .coef_offset_en(coef_offset_en),
    .coef_hist_hold(coef_hist_hold)
  );

  // Slow loop and its port slice
  logic cd_load;
  logic [63:0] cd_load_data;
  logic cd_handshake;
  logic cd_sat;
  logic cd_window_full;
  logic settling;

  slow_loop u_slow_loop (
    .clk(clk),
    .rst_n(core_rst_n),
`ifdef CPE_GATED_CLOCKS
    .scan_en(scan_en),
`endif
    .block_valid(state_valid),
    .curve_x(curve_x),
    .curve_y(curve_y),
    .running_rise(running_rise),
    .fast_en(shadow_fast_en),
    .freeze(shadow_freeze),
    .slow_en(shadow_slow_en),
    .kcd(shadow_kcd),
    .cd_step_limit(shadow_cd_step_limit),
    .cd_interval(shadow_cd_interval),
    .cd_settle(shadow_cd_settle),
    .cd_settle_reset(cd_settle),
    .handshake(cd_handshake),
    .update_pending(cd_upd_valid),
    .load(cd_load),
    .load_data(cd_load_data),
    .cd_sat(cd_sat),
    .window_full(cd_window_full),
    .settling(settling)
  );

  cd_upd_slice u_cd_upd_slice (
    .clk(clk),
    .rst_n(core_rst_n),
    .load(cd_load),
    .load_data(cd_load_data),
    .cd_upd_valid(cd_upd_valid),
    .cd_upd_data(cd_upd_data),
    .cd_upd_ready(cd_upd_ready),
    .handshake(cd_handshake)
  );

  // Status flags and counters
  logic write_pulse;
  logic [5:0] clear_flags;
  logic [3:0] clear_counts;
  logic [31:0] status;
  logic [31:0] block_count;
  logic [15:0] frame_count;
  logic [15:0] sat_count;
  logic [15:0] cd_updates;

  status_regs u_status (
    .clk(clk),
    .rst_n(core_rst_n),
    .write_pulse(write_pulse),
    .clear_flags(clear_flags),
    .clear_counts(clear_counts),
    .frame_err(part_frame_err),
    .block_start(block_start),
    .mismatch(mismatch),
    .nu_sat(nu_sat),
    .b_sat(b_sat),
    .c_sat(c_sat),
    .sat_block(sat_block),
    .cd_sat(cd_sat),
    .cd_handshake(cd_handshake),
    .cd_window_full(cd_window_full),
    .hist_full(part_hist_full),
    .cd_pending(cd_upd_valid),
    .settling(settling),
    .hist_hold(coef_hist_hold),
    .status(status),
    .block_count(block_count),
    .frame_count(frame_count),
    .sat_count(sat_count),
    .cd_updates(cd_updates)
  );

  // AXI4-Lite register file
  axi_regs u_axi_regs (
    .axi_clk(axi_clk),
    .s_axi_aresetn(s_axi_aresetn),
    .core_ready(core_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .fast_en(fast_en),
    .slow_en(slow_en),
    .offset_en(offset_en),
    .freeze(freeze),
    .kp(kp),
    .ki(ki),
    .kb(kb),
    .kc(kc),
    .kcd(kcd),
    .nu_limit(nu_limit),
    .b_limit(b_limit),
    .c_limit(c_limit),
    .cd_step_limit(cd_step_limit),
    .cd_interval(cd_interval),
    .cd_settle(cd_settle),
    .offset_settle(offset_settle),
    .write_pulse(write_pulse),
    .clear_flags(clear_flags),
    .clear_counts(clear_counts),
    .status(status),
    .block_count(block_count),
    .frame_count(frame_count),
    .sat_count(sat_count),
    .cd_updates(cd_updates),
    .phi_x(phi_x),
    .slope_x(slope_x),
    .curve_x(curve_x),
    .nu_x(nu_x),
    .phi_y(phi_y),
    .slope_y(slope_y),
    .curve_y(curve_y),
    .nu_y(nu_y)
  );

  // Equalizer bus pass-through
  pass_through u_pass_through (
    .clk(clk),
    .scan_en(scan_en),
    .sym_in_valid(sym_in_valid),
    .sym_in_data(sym_in_data),
    .sym_out_valid(sym_out_valid),
    .sym_out_data(sym_out_data)
  );

endmodule
