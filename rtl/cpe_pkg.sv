// Lukuga-CPE package

package cpe_pkg;

  // lanes per partition: 4 at plan, 2 accepted
  // The two-lane derivative's settings define CPE_LANES_2.
`ifdef CPE_LANES_2
  localparam int LANES = 2;
`else
  localparam int LANES = 4;
`endif

  // stream organisation
  localparam int STREAMS = 64;
  localparam int LANE_STREAMS = STREAMS / LANES;
  localparam int BLOCK_CYCLES = STREAMS / LANES;
  localparam int GROUPS = LANE_STREAMS / 4;
  localparam int BANKS = LANE_STREAMS / 8;
  localparam int HISTORY_BLOCKS = 128;

  // number formats
  localparam int PHASE_W = 16;
  localparam int COEF_W = 24;
  localparam int RESIDUAL_W = 17;
  localparam int MEAN_W = 23;

  // partial sums per polarization
  localparam int PART_S0_W = 22;
  localparam int PART_S1_W = 30;
  localparam int PART_S2_W = 36;
  localparam int TOP_S0_W = 24;
  localparam int TOP_S1_W = 32;
  localparam int TOP_S2_W = 38;

  // lane sums per polarization
  localparam int LANE_S0_W = PART_S0_W - $clog2(LANES);
  localparam int LANE_S1_W = PART_S1_W - $clog2(LANES);
  localparam int LANE_S2_W = PART_S2_W - $clog2(LANES);

  // block cycle and history slot
  localparam int CYCLE_W = $clog2(BLOCK_CYCLES);
  localparam int SLOT_W = $clog2(HISTORY_BLOCKS);

  // partition latencies in edges after the edge that samples a phasor
  localparam int THETA_LATENCY = 11;
  localparam int OFFSET_READ_LATENCY = 11;
  localparam int HISTORY_WRITE_LATENCY = 15;
  localparam int SUM_LATENCY = 17;

  // correction output after edge t uses coefficients and offsets after edge t-4
  localparam int CORRECTION_LATENCY = 4;

  // solve results
  localparam int A_W = 28;
  localparam int B_W = 27;
  localparam int C_W = 27;

  // slow loop window
  localparam int WINDOW_ENTRIES = 512;
  localparam int WINDOW_SUM_W = 33;
  localparam int CD_WORD_W = 32;

  // settings fields
  localparam int GAIN_W = 4;
  localparam int LIMIT_W = 23;
  localparam int COUNT_W = 16;

  // settings at reset
  localparam logic [3:0] CTRL_RESET = 4'b0111;
  localparam logic [GAIN_W-1:0] KP_RESET = 4'd2;
  localparam logic [GAIN_W-1:0] KI_RESET = 4'd6;
  localparam logic [GAIN_W-1:0] KB_RESET = 4'd3;
  localparam logic [GAIN_W-1:0] KC_RESET = 4'd3;
  localparam logic [GAIN_W-1:0] KCD_RESET = 4'd0;
  localparam logic [LIMIT_W-1:0] LIMIT_RESET = 23'h7FFFFF;
  localparam logic [COUNT_W-1:0] CD_INTERVAL_RESET = 16'd512;
  localparam logic [COUNT_W-1:0] CD_SETTLE_RESET = 16'd1024;
  localparam logic [COUNT_W-1:0] OFFSET_SETTLE_RESET = 16'd64;

  // equalizer pass-through and scan
  localparam int SYMBOL_W = 1024;
  localparam int PART_CHAINS = 8;
  localparam int TOP_CHAINS = 41;

endpackage
