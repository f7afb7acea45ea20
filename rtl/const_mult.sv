// Pipelined constant multiplier

module const_mult #(
  parameter int IN_W = 24,
  parameter int K_W = 31,
  parameter logic [K_W-1:0] K = '0,
  parameter int SLICE_W = 10
) (
  input  logic clk,
`ifdef CPE_GATED_CLOCKS
  input  logic total_clk,
`endif
  input  logic signed [IN_W-1:0] operand,
  output logic signed [IN_W+K_W-1:0] product
);

  localparam int SLICES = (IN_W + SLICE_W - 1) / SLICE_W;
  localparam int P_W = IN_W + K_W;
  localparam logic signed [K_W:0] K_SIGNED = {1'b0, K};

  logic signed [P_W-1:0] partial [SLICES];

  // Multiply each slice of the operand in the first cycle
  // Only the top slice carries the sign, the lower ones are unsigned digits.
  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    localparam int LSB = i * SLICE_W;
    localparam int MSB = (i == SLICES - 1) ? IN_W - 1 : LSB + SLICE_W - 1;
    logic signed [MSB-LSB+1:0] digit;

    if (i == SLICES - 1) begin : g_top
      assign digit = {operand[MSB], operand[MSB:LSB]};
    end else begin : g_low
      assign digit = {1'b0, operand[MSB:LSB]};
    end

    always_ff @(posedge clk) begin
      partial[i] <= digit * K_SIGNED;
    end
  end

  // Add the shifted partial products in the second cycle
  logic signed [P_W-1:0] total;

  always_comb begin
    total = '0;
    for (int i = 0; i < SLICES; i++) begin
      total = total + (partial[i] <<< (i * SLICE_W));
    end
  end

`ifdef CPE_GATED_CLOCKS
  // The 1100 MHz grade clocks the second cycle's register apart (total_clk)
  always_ff @(posedge total_clk) begin
    product <= total;
  end
`else
  always_ff @(posedge clk) begin
    product <= total;
  end
`endif

endmodule
