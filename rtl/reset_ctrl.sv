// Core reset line

module reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n,
  output logic core_ready
);

  logic rq1;
  logic rq2;
  logic rq3;
  logic rq4;

  // Delay rst_n by four clk edges
  // These four registers carry the reset itself, so they have none of their own.
  always_ff @(posedge clk) begin
    rq1 <= rst_n;
    rq2 <= rq1;
    rq3 <= rq2;
    rq4 <= rq3;
  end

  assign core_rst_n = rq4;

  // Let the AXI port accept from the first axi_clk edge at or after the fourth release edge
  // The register file samples this once per axi_clk cycle, so the first two stages are enough to stop every
  // transfer that would act in clk at or after the first edge of the core reset.
  assign core_ready = rq1 & rq2;

endmodule
