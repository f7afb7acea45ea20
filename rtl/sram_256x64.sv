// History SRAM wrapper

// The 1100 MHz grade (CPE_GATED_CLOCKS) clocks the macro through a clock gate of its own, open only at the edges
// where the macro's chip enable is high; an edge with ce low writes nothing and reads nothing.
module sram_256x64 (
  input  logic        clk,
`ifdef CPE_GATED_CLOCKS
  input  logic        scan_en,
`endif
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

`ifdef CPE_GATED_CLOCKS
  logic macro_gclk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gclk        (macro_gclk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );
`else
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );
`endif

endmodule
