// Block framing

module block_framer
  import cpe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               valid,
  input  logic               sob,
  output logic               taken,
  output logic [CYCLE_W-1:0] cycle,
  output logic               frame_err
);

  localparam int BLOCK_COUNT_W = $clog2(BLOCK_CYCLES + 1);

  logic [BLOCK_COUNT_W-1:0] count;
  logic               open_block;

  // classify the registered phasor
  assign open_block = (count != '0) && (count != BLOCK_COUNT_W'(BLOCK_CYCLES));
  assign taken = valid && (sob || open_block);
  assign cycle = sob ? '0 : count[CYCLE_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      frame_err <= 1'b0;
    end else begin
      frame_err <= valid && (sob ? open_block : !open_block);
      if (taken) begin
        count <= BLOCK_COUNT_W'(cycle) + BLOCK_COUNT_W'(1);
      end
    end
  end

endmodule
