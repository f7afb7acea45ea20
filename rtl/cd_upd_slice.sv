// Dispersion update port slice

module cd_upd_slice (
  input  logic clk,
  input  logic rst_n,

  input  logic load,
  input  logic [63:0] load_data,

  output logic cd_upd_valid,
  output logic [63:0] cd_upd_data,
  input  logic cd_upd_ready,

  output logic handshake
);

  // Hold the word until the compensator takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cd_upd_valid <= 1'b0;
      cd_upd_data <= '0;
    end else if (cd_upd_valid && cd_upd_ready) begin
      cd_upd_valid <= 1'b0;
    end else if (load) begin
      cd_upd_valid <= 1'b1;
      cd_upd_data <= load_data;
    end
  end

  // Pass the handshake back one edge later
  // The slow loop acts on it at the next edge, so ready only reaches the valid register in this cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handshake <= 1'b0;
    end else begin
      handshake <= cd_upd_valid & cd_upd_ready;
    end
  end

endmodule
