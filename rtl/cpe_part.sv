// Lukuga-CPE partition

module cpe_part
  import cpe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               part_id,
  input  logic                     scan_en,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out,

  input  logic                     pe_valid,
  input  logic                     pe_sob,
  input  logic [LANES*32-1:0]      pe_data,

  output logic                     corr_valid,
  output logic                     corr_first,
  output logic [LANES*16-1:0]      corr_data,

  output logic                     sum_valid,
  output logic [PART_S0_W-1:0]     sum_x0,
  output logic [PART_S1_W-1:0]     sum_x1,
  output logic [PART_S2_W-1:0]     sum_x2,
  output logic [PART_S0_W-1:0]     sum_y0,
  output logic [PART_S1_W-1:0]     sum_y1,
  output logic [PART_S2_W-1:0]     sum_y2,
  output logic                     frame_err,
  output logic                     hist_full,

  input  logic                     coef_valid,
  input  logic [COEF_W-1:0]        coef_phi_x,
  input  logic [COEF_W-1:0]        coef_b_x,
  input  logic [COEF_W-1:0]        coef_c_x,
  input  logic [COEF_W-1:0]        coef_phi_y,
  input  logic [COEF_W-1:0]        coef_b_y,
  input  logic [COEF_W-1:0]        coef_c_y,
  input  logic                     coef_offset_en,
  input  logic                     coef_hist_hold
);

  typedef struct packed {
    logic [COEF_W-1:0] phi_x;
    logic [COEF_W-1:0] b_x;
    logic [COEF_W-1:0] c_x;
    logic [COEF_W-1:0] phi_y;
    logic [COEF_W-1:0] b_y;
    logic [COEF_W-1:0] c_y;
    logic              offset_en;
    logic              hist_hold;
  } coef_set_t;

  typedef struct packed {
    logic [COEF_W-1:0] phi;
    logic [COEF_W-1:0] b;
    logic [COEF_W-1:0] c;
  } poly_t;

  localparam coef_set_t RESET_SET = '{offset_en: 1'b1, hist_hold: 1'b1, default: '0};

  // Chains are stitched after placement.
  assign scan_out = '0;

  // Sample the tie-off through a register so that the frequency terms start
  // from a flop. The first phasor after reset reaches them one edge later.
  logic [1:0]           part_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_index <= '0;
    end else begin
      part_index <= part_id;
    end
  end

  // register the inputs
  logic                 in_valid;
  logic                 in_sob;
  logic [LANES*32-1:0]  in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sob <= 1'b0;
    end else begin
      in_valid <= pe_valid;
      in_sob <= pe_sob;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pe_data;
  end

  // load the coefficient register
  coef_set_t coef;
  logic      coef_gclk;

  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (coef_gclk)
  );

  always_ff @(posedge coef_gclk) begin
    if (!rst_n) begin
      coef <= RESET_SET;
    end else begin
      coef <= '{coef_phi_x, coef_b_x, coef_c_x, coef_phi_y, coef_b_y, coef_c_y, coef_offset_en, coef_hist_hold};
    end
  end

  // Latch the unwrap set on the port's start of block, so that it takes the
  // coefficient register as it stood before this edge.
  coef_set_t latched;
  logic      latch_gclk;

  clock_gate u_latch_gate (
    .clk         (clk),
    .enable      ((pe_valid && pe_sob) || !rst_n),
    .test_enable (scan_en),
    .gclk        (latch_gclk)
  );

  always_ff @(posedge latch_gclk) begin
    if (!rst_n) begin
      latched <= RESET_SET;
    end else begin
      latched <= coef;
    end
  end

  // frame the blocks
  logic               framer_taken;
  logic [CYCLE_W-1:0] framer_cycle;

  block_framer u_framer (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid     (in_valid),
    .sob       (in_sob),
    .taken     (framer_taken),
    .cycle     (framer_cycle),
    .frame_err (frame_err)
  );

  // select the unwrap set of the phasor's polarization
  poly_t unwrap_e1;
  poly_t unwrap_e2;

  always_ff @(posedge clk) begin
    if (framer_cycle[CYCLE_W-1]) begin
      unwrap_e1 <= '{latched.phi_y, latched.b_y, latched.c_y};
    end else begin
      unwrap_e1 <= '{latched.phi_x, latched.b_x, latched.c_x};
    end
    unwrap_e2 <= unwrap_e1;
  end

  // carry the phasor tags along the lane pipeline
  localparam int LAST_STAGE = 15;

  logic               taken_tag  [1:LAST_STAGE];
  logic [CYCLE_W-1:0] cycle_tag  [1:LAST_STAGE];
  logic               hold_tag   [1:LAST_STAGE];
  logic               offset_tag [1:OFFSET_READ_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= LAST_STAGE; s++) begin
        taken_tag[s] <= 1'b0;
      end
    end else begin
      taken_tag[1] <= framer_taken;
      for (int s = 2; s <= LAST_STAGE; s++) begin
        taken_tag[s] <= taken_tag[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    cycle_tag[1] <= framer_cycle;
    hold_tag[1] <= latched.hist_hold;
    offset_tag[1] <= latched.offset_en;
    for (int s = 2; s <= LAST_STAGE; s++) begin
      cycle_tag[s] <= cycle_tag[s-1];
      hold_tag[s] <= hold_tag[s-1];
    end
    for (int s = 2; s <= OFFSET_READ_LATENCY; s++) begin
      offset_tag[s] <= offset_tag[s-1];
    end
  end

  // schedule the history
  localparam int READ_STAGE = HISTORY_WRITE_LATENCY - 4;
  localparam int CAPTURE_STAGE = HISTORY_WRITE_LATENCY - 2;
  localparam int WRITE_STAGE = HISTORY_WRITE_LATENCY - 1;

  logic             group_read;
  logic             group_capture;
  logic             group_write;
  logic             block_write;
  logic             block_done;
  logic [BANKS-1:0] bank_ce;
  logic             bank_we;
  logic [7:0]       bank_addr;
  logic             count_leaving;
  logic             window_full;

  assign group_read = taken_tag[READ_STAGE] && cycle_tag[READ_STAGE][1:0] == 2'd3 && !hold_tag[READ_STAGE];
  assign group_capture = taken_tag[CAPTURE_STAGE] && cycle_tag[CAPTURE_STAGE][1:0] == 2'd3 && !hold_tag[CAPTURE_STAGE];
  assign block_done = taken_tag[LAST_STAGE] && cycle_tag[LAST_STAGE] == CYCLE_W'(BLOCK_CYCLES - 1);

  // decode the write stage a cycle early for the SRAM and slot controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_write <= 1'b0;
      block_write <= 1'b0;
    end else begin
      group_write <= group_capture;
      block_write <= group_capture && cycle_tag[CAPTURE_STAGE] == CYCLE_W'(BLOCK_CYCLES - 1);
    end
  end

  history_control u_history_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_group    (group_read),
    .read_cycle    (cycle_tag[READ_STAGE]),
    .capture_group (group_capture),
    .capture_cycle (cycle_tag[CAPTURE_STAGE]),
    .write_group   (group_write),
    .write_cycle   (cycle_tag[WRITE_STAGE]),
    .block_done    (block_write),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .count_leaving (count_leaving),
    .window_full   (window_full)
  );

  assign hist_full = window_full;

  // count the correction rotation four edges ahead of the output
  logic [CYCLE_W-1:0] rotation;
  logic [CYCLE_W-1:0] rotation_s1;
  poly_t              correction_set;
  poly_t              correction_s1;

  always_comb begin
    if (rotation[CYCLE_W-1]) begin
      correction_set = '{coef.phi_y, coef.b_y, coef.c_y};
    end else begin
      correction_set = '{coef.phi_x, coef.b_x, coef.c_x};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= CYCLE_W'(CORRECTION_LATENCY - 1);
      rotation_s1 <= '0;
      correction_s1 <= '0;
      corr_valid <= 1'b0;
      corr_first <= 1'b0;
    end else begin
      rotation <= rotation + CYCLE_W'(1);
      rotation_s1 <= rotation;
      correction_s1 <= correction_set;
      corr_valid <= 1'b1;
      corr_first <= rotation == CYCLE_W'(CORRECTION_LATENCY - 1);
    end
  end

  // run the lanes
  logic [LANES-1:0][LANE_S0_W-1:0] lane_x0;
  logic [LANES-1:0][LANE_S1_W-1:0] lane_x1;
  logic [LANES-1:0][LANE_S2_W-1:0] lane_x2;
  logic [LANES-1:0][LANE_S0_W-1:0] lane_y0;
  logic [LANES-1:0][LANE_S1_W-1:0] lane_y1;
  logic [LANES-1:0][LANE_S2_W-1:0] lane_y2;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cpe_lane #(
      .LANE (l)
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
`ifdef CPE_GATED_CLOCKS
      .scan_en          (scan_en),
`endif
      .part_id          (part_index),
      .phasor           (in_data[32*l +: 32]),
      .cycle_e1         (cycle_tag[1]),
      .cycle_e2         (cycle_tag[2]),
      .unwrap_phi       (unwrap_e2.phi),
      .unwrap_slope     (unwrap_e2.b),
      .unwrap_curve     (unwrap_e2.c),
      .offset_gate_e11  (offset_tag[OFFSET_READ_LATENCY] && window_full),
      .cycle_e11        (cycle_tag[OFFSET_READ_LATENCY]),
      .taken_e12        (taken_tag[12]),
      .cycle_e12        (cycle_tag[12]),
      .cycle_e13        (cycle_tag[13]),
      .taken_e14        (taken_tag[14]),
      .cycle_e14        (cycle_tag[14]),
      .read_group       (group_read),
      .capture_group    (group_capture),
      .capture_cycle    (cycle_tag[CAPTURE_STAGE]),
      .count_leaving    (count_leaving),
      .bank_ce          (bank_ce),
      .bank_we          (bank_we),
      .bank_addr        (bank_addr),
      .rotation         (rotation),
      .rotation_s1      (rotation_s1),
      .correction_gate  (coef.offset_en && window_full),
      .correction_phi   (correction_set.phi),
      .correction_slope (correction_s1.b),
      .correction_curve (correction_s1.c),
      .sum_x0           (lane_x0[l]),
      .sum_x1           (lane_x1[l]),
      .sum_x2           (lane_x2[l]),
      .sum_y0           (lane_y0[l]),
      .sum_y1           (lane_y1[l]),
      .sum_y2           (lane_y2[l]),
      .correction       (corr_data[16*l +: 16])
    );
  end

  // reduce and send the sums
  part_reduce u_reduce (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .block_done (block_done),
    .lane_x0    (lane_x0),
    .lane_x1    (lane_x1),
    .lane_x2    (lane_x2),
    .lane_y0    (lane_y0),
    .lane_y1    (lane_y1),
    .lane_y2    (lane_y2),
    .sum_valid  (sum_valid),
    .sum_x0     (sum_x0),
    .sum_x1     (sum_x1),
    .sum_x2     (sum_x2),
    .sum_y0     (sum_y0),
    .sum_y1     (sum_y1),
    .sum_y2     (sum_y2)
  );

endmodule
