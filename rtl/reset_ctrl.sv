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

  // Let the AXI port accept only while rst_n and the whole line are high
  // rst_n joins the line so that ready drops at the first axi_clk edge that samples it low. Its path from the
  // port to the ready registers has the same clk-cycle budget as the path to rq1.
  assign core_ready = rst_n & rq1 & rq2 & rq3 & rq4;

endmodule
