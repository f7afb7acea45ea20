// Equalizer symbol pass-through

module pass_through
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic sym_in_valid,
  input  logic [SYMBOL_W-1:0] sym_in_data,
  output logic sym_out_valid,
  output logic [SYMBOL_W-1:0] sym_out_data
);

  // Gate the data registers in slices to keep each gated tree small
  localparam int SEGMENTS = 8;
  localparam int SEGMENT_W = SYMBOL_W / SEGMENTS;

  // Move the valid bits every cycle
  // Neither stage has a reset, because the bus must keep running through a tracker reset.
  logic stage1_valid;
  logic [SYMBOL_W-1:0] stage1_data;

  always_ff @(posedge clk) begin
    stage1_valid <= sym_in_valid;
    sym_out_valid <= stage1_valid;
  end

  // Load each stage only when its incoming word is valid
  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    logic stage1_clk;
    logic stage2_clk;

    clock_gate u_gate_stage1 (
      .clk(clk),
      .enable(sym_in_valid),
      .test_enable(scan_en),
      .gclk(stage1_clk)
    );

    clock_gate u_gate_stage2 (
      .clk(clk),
      .enable(stage1_valid),
      .test_enable(scan_en),
      .gclk(stage2_clk)
    );

    always_ff @(posedge stage1_clk) begin
      stage1_data[s*SEGMENT_W +: SEGMENT_W] <= sym_in_data[s*SEGMENT_W +: SEGMENT_W];
    end

    always_ff @(posedge stage2_clk) begin
      sym_out_data[s*SEGMENT_W +: SEGMENT_W] <= stage1_data[s*SEGMENT_W +: SEGMENT_W];
    end
  end

endmodule
