// Lukuga-CPE package

package cpe_pkg;

  // lanes per partition: 4 at plan, 2 accepted
  localparam int LANES = 4;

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

endpackage
