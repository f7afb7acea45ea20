// Kit's clock gate for the formal checks

// The library gives the cell as latch_posedge_precontrol: a latch open while CLK is low holds ENA or SE, and GCLK
// is CLK and the latch.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
