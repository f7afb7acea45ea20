// Sum gate clock testbench

module sum_gate_tb;

  import cpe_pkg::*;

  localparam int BLOCKS = 24;
  localparam int DRAIN_EDGES = SUM_LATENCY + 8;
  localparam int WATCHDOG_EDGES = 4000;

  // connect the ports
  logic                 clk = 1'b0;
  logic                 rst_n;
  logic [1:0]           part_id = 2'd1;
  logic                 scan_en = 1'b0;
  logic [7:0]           scan_in = '0;
  logic [7:0]           scan_out;
  logic                 pe_valid;
  logic                 pe_sob;
  logic [LANES*32-1:0]  pe_data;
  logic                 corr_valid;
  logic                 corr_first;
  logic [LANES*16-1:0]  corr_data;
  logic                 sum_valid;
  logic [PART_S0_W-1:0] sum_x0;
  logic [PART_S1_W-1:0] sum_x1;
  logic [PART_S2_W-1:0] sum_x2;
  logic [PART_S0_W-1:0] sum_y0;
  logic [PART_S1_W-1:0] sum_y1;
  logic [PART_S2_W-1:0] sum_y2;
  logic                 frame_err;
  logic                 hist_full;
  logic                 coef_valid = 1'b0;
  logic [COEF_W-1:0]    coef_phi_x = '0;
  logic [COEF_W-1:0]    coef_b_x = '0;
  logic [COEF_W-1:0]    coef_c_x = '0;
  logic [COEF_W-1:0]    coef_phi_y = '0;
  logic [COEF_W-1:0]    coef_b_y = '0;
  logic [COEF_W-1:0]    coef_c_y = '0;
  logic                 coef_offset_en = 1'b0;
  logic                 coef_hist_hold = 1'b1;

  cpe_part dut (.*);

  // drive the clock
  // The rising edge's time is written before clk rises, so that every process
  // woken by that edge, or by a gated clock after it, already reads it.
  real     period_ns = 0.909;
  realtime rise_time = -1.0;
  int      edges = 0;
  int      errors = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      rise_time = $realtime;
      edges++;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // stop a run that hangs
  always @(posedge clk) begin
    if (edges > WATCHDOG_EDGES) begin
      $display("ERROR watchdog: still running at edge %0d", edges);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // watch each lane's two sum gates and the sums behind them
  localparam int SUM_W = LANE_S0_W + LANE_S1_W + LANE_S2_W;
  localparam int OPENINGS = BLOCKS * BLOCK_CYCLES / 2;

  logic report = 1'b0;
  int   gate_errors [LANES][2];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sum_gate_watch #(
      .LANE         (l),
      .POLARIZATION ("X"),
      .SUM_W        (SUM_W)
    ) u_watch_x (
      .clk               (clk),
      .period_ns         (period_ns),
      .rise_time         (rise_time),
      .enable            (dut.g_lane[l].u_lane.u_sum_x_gate.enable),
      .gclk              (dut.g_lane[l].u_lane.sum_x_gclk),
      .sums              ({dut.g_lane[l].u_lane.sum_x0, dut.g_lane[l].u_lane.sum_x1, dut.g_lane[l].u_lane.sum_x2}),
      .report            (report),
      .openings_expected (OPENINGS),
      .errors            (gate_errors[l][0])
    );

    sum_gate_watch #(
      .LANE         (l),
      .POLARIZATION ("Y"),
      .SUM_W        (SUM_W)
    ) u_watch_y (
      .clk               (clk),
      .period_ns         (period_ns),
      .rise_time         (rise_time),
      .enable            (dut.g_lane[l].u_lane.u_sum_y_gate.enable),
      .gclk              (dut.g_lane[l].u_lane.sum_y_gclk),
      .sums              ({dut.g_lane[l].u_lane.sum_y0, dut.g_lane[l].u_lane.sum_y1, dut.g_lane[l].u_lane.sum_y2}),
      .report            (report),
      .openings_expected (OPENINGS),
      .errors            (gate_errors[l][1])
    );
  end

  // send one phasor a lane after the next edge
  task automatic send(input logic valid, input logic sob);
    @(posedge clk);
    #(period_ns / 4.0);
    pe_valid = valid;
    pe_sob = sob;
    pe_data = '0;
    if (valid) begin
      for (int k = 0; k < LANES; k++) begin
        pe_data[32*k +: 32] = $urandom;
      end
    end
  endtask

  // run the blocks
  // Random idle cycles fall inside and between blocks, so that each gate
  // opens and closes at varying distances from the block start.
  initial begin
    pe_valid = 1'b0;
    pe_sob = 1'b0;
    pe_data = '0;
    rst_n = 1'b0;
    $display("sum-gate: LANES = %0d, %0d cycles a block, clk period %0.3f ns", LANES, BLOCK_CYCLES, period_ns);

    repeat (8) send(1'b0, 1'b0);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    $display("sum-gate: core reset released at edge %0d", edges);

    for (int block = 0; block < BLOCKS; block++) begin
      for (int cycle = 0; cycle < BLOCK_CYCLES; cycle++) begin
        while ($urandom_range(3) == 0) begin
          send(1'b0, 1'b0);
        end
        send(1'b1, cycle == 0);
      end
      if ((block + 1) % 8 == 0) begin
        $display("sum-gate: %0d of %0d blocks sent at edge %0d", block + 1, BLOCKS, edges);
      end
    end
    repeat (DRAIN_EDGES) send(1'b0, 1'b0);

    // collect each gate's report
    report = 1'b1;
    #(period_ns / 4.0);
    for (int l = 0; l < LANES; l++) begin
      errors += gate_errors[l][0] + gate_errors[l][1];
    end
    if (frame_err !== 1'b0) begin
      $display("ERROR frame_err is %b after the last block", frame_err);
      errors++;
    end

    $display("sum-gate: %0d edges, %0d errors", edges, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
