// Sum gate watcher

module sum_gate_watch #(
  parameter int    LANE = 0,
  parameter string POLARIZATION = "X",
  parameter int    SUM_W = 1
) (
  input  logic             clk,
  input  var real          period_ns,
  input  var realtime      rise_time,
  input  logic             enable,
  input  logic             gclk,
  input  logic [SUM_W-1:0] sums,
  input  logic             report,
  input  int               openings_expected,
  output int               errors
);

  localparam int REPORTED_ERRORS = 8;

  int   openings = 0;
  int   loads = 0;
  logic enable_low = 1'bx;
  logic started = 1'b0;

  initial errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("ERROR lane %0d %s at %0.3f ns: %s", LANE, POLARIZATION, $realtime, message);
    end
  endtask

  // check the gate in the low phase
  // The ICG takes its enable while clk is low, so the enable seen in the
  // low phase decides whether the next rising edge passes.
  always @(negedge clk) begin
    #(period_ns / 4.0);
    started = 1'b1;
    enable_low = enable;
    if (gclk !== 1'b0) begin
      fail($sformatf("gated clock is %b while clk is low", gclk));
    end
  end

  // check the gate in the high phase
  always @(posedge clk) begin
    #(period_ns / 4.0);
    if (started && !$isunknown(enable_low)) begin
      if (gclk !== enable_low) begin
        fail($sformatf("gated clock is %b in the high phase after an enable of %b", gclk, enable_low));
      end else if (gclk) begin
        openings++;
      end
    end
  end

  // check that the gated clock rises with clk
  always @(posedge gclk) begin
    if (clk !== 1'b1 || $realtime != rise_time) begin
      fail($sformatf("gated clock rose %0.3f ns after the last rising edge of clk, with clk at %b",
                     $realtime - rise_time, clk));
    end
  end

  // check that the sums change only at rising edges of clk
  always @(sums) begin
    if (started && $realtime != rise_time) begin
      fail($sformatf("sums changed %0.3f ns after the last rising edge of clk", $realtime - rise_time));
    end else if (started) begin
      loads++;
    end
  end

  // report the counts at the end of the run
  always @(posedge report) begin
    $display("sum-gate: lane %0d %s gate opened %0d times (%0d expected), sums changed at %0d edges, %0d errors",
             LANE, POLARIZATION, openings, openings_expected, loads, errors);
    if (openings != openings_expected) begin
      fail($sformatf("%0d openings, expected %0d", openings, openings_expected));
    end
    if (loads == 0) begin
      fail("the sums never changed, so their edges went unchecked");
    end
  end

endmodule
