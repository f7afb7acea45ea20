// Slow dispersion loop

module slow_loop
  import cpe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
`ifdef CPE_GATED_CLOCKS
  input  logic scan_en,
`endif

  input  logic block_valid,
  input  logic signed [COEF_W-1:0] curve_x,
  input  logic signed [COEF_W-1:0] curve_y,
  input  logic running_rise,

  input  logic fast_en,
  input  logic freeze,
  input  logic slow_en,
  input  logic [GAIN_W-1:0] kcd,
  input  logic [LIMIT_W-1:0] cd_step_limit,
  input  logic [COUNT_W-1:0] cd_interval,
  input  logic [COUNT_W-1:0] cd_settle,
  input  logic [COUNT_W-1:0] cd_settle_reset,

  input  logic handshake,
  input  logic update_pending,
  output logic load,
  output logic [63:0] load_data,

  output logic cd_sat,
  output logic window_full,
  output logic settling
);

  localparam int FILL_W = 10;
  localparam int MEAN_SUM_W = WINDOW_SUM_W + 1;
  localparam int CD_MEAN_W = MEAN_SUM_W - 10;

  // Decide at the block whether its C enters the window
  logic running;
  logic reload;
  logic active;
  logic [COUNT_W-1:0] settle_count;
  logic [COUNT_W-1:0] settle_now;
  logic [COUNT_W-1:0] blocks_since;
  logic previous_slow_en;
  logic entry_odd;
  logic write_now;
  logic empty_now;

  assign running = fast_en & ~freeze;
  assign reload = running_rise | (slow_en & ~previous_slow_en);
  assign active = slow_en & running;
  assign settle_now = reload ? cd_settle : settle_count;
  assign write_now = block_valid & ~handshake & active & (settle_now == '0);
  assign empty_now = block_valid & ~handshake & (~active | reload);

  // A handshake seen at the same edge as a block wins over it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= cd_settle_reset;
      blocks_since <= '0;
      previous_slow_en <= CTRL_RESET[1];
    end else begin
      if (block_valid) begin
        previous_slow_en <= slow_en;
      end
      if (handshake) begin
        settle_count <= cd_settle;
        blocks_since <= '0;
      end else if (block_valid) begin
        if (settle_now != '0) begin
          settle_count <= settle_now - 1'b1;
        end else begin
          settle_count <= settle_now;
        end
        if (blocks_since != '1) begin
          blocks_since <= blocks_since + 1'b1;
        end
      end
    end
  end

  // Run the window update over four edges
  logic [2:0] write_line;
  logic [2:0] empty_line;
  logic [2:0] odd_line;

  always_ff @(posedge clk) begin
    if (!rst_n || handshake) begin
      write_line <= '0;
      empty_line <= '0;
      odd_line <= '0;
    end else begin
      write_line <= {write_line[1:0], write_now};
      empty_line <= {empty_line[1:0], empty_now};
      odd_line <= {odd_line[1:0], entry_odd};
    end
  end

  // Hold the entries of the block in flight
  logic signed [COEF_W-1:0] entry_x;
  logic signed [COEF_W-1:0] entry_y;
  logic signed [COEF_W-1:0] even_x;
  logic signed [COEF_W-1:0] even_y;

  always_ff @(posedge clk) begin
    if (block_valid) begin
      entry_x <= curve_x;
      entry_y <= curve_y;
    end
    if (write_now && !entry_odd) begin
      even_x <= curve_x;
      even_y <= curve_y;
    end
  end

  // Read the leaving word at an even entry, write the pair at an odd one
  logic [7:0] pointer;
  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [63:0] ram_wdata_x;
  logic [63:0] ram_wdata_y;
  logic [63:0] ram_rdata_x;
  logic [63:0] ram_rdata_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= write_now;
      ram_we <= write_now & entry_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      ram_addr <= pointer;
      ram_wdata_x <= {CD_WORD_W'(curve_x), CD_WORD_W'(even_x)};
      ram_wdata_y <= {CD_WORD_W'(curve_y), CD_WORD_W'(even_y)};
    end
  end

  sram_256x64 u_window_x (
    .clk(clk),
`ifdef CPE_GATED_CLOCKS
    .scan_en(scan_en),
`endif
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata_x),
    .rdata(ram_rdata_x)
  );

  sram_256x64 u_window_y (
    .clk(clk),
`ifdef CPE_GATED_CLOCKS
    .scan_en(scan_en),
`endif
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata_y),
    .rdata(ram_rdata_y)
  );

  // Capture the leaving word the cycle after its read
  logic [63:0] leave_x;
  logic [63:0] leave_y;

  always_ff @(posedge clk) begin
    if (write_line[1] && !odd_line[1]) begin
      leave_x <= ram_rdata_x;
      leave_y <= ram_rdata_y;
    end
  end

  // Slide the running sums by one entry
  // The leaving entry counts as zero until the window has filled once, so unwritten memory never reaches the sums.
  logic [FILL_W-1:0] fill;
  logic signed [WINDOW_SUM_W-1:0] sum_x;
  logic signed [WINDOW_SUM_W-1:0] sum_y;
  logic signed [CD_WORD_W-1:0] leaving_x;
  logic signed [CD_WORD_W-1:0] leaving_y;

  assign window_full = fill == FILL_W'(WINDOW_ENTRIES);
  assign leaving_x = !window_full ? '0 : odd_line[2] ? leave_x[63:32] : leave_x[31:0];
  assign leaving_y = !window_full ? '0 : odd_line[2] ? leave_y[63:32] : leave_y[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n || handshake || empty_line[2]) begin
      fill <= '0;
      sum_x <= '0;
      sum_y <= '0;
      pointer <= '0;
      entry_odd <= 1'b0;
    end else if (write_line[2]) begin
      sum_x <= sum_x + entry_x - leaving_x;
      sum_y <= sum_y + entry_y - leaving_y;
      entry_odd <= ~entry_odd;
      if (!window_full) begin
        fill <= fill + 1'b1;
      end
      if (odd_line[2]) begin
        pointer <= pointer + 1'b1;
      end
    end
  end

  // Form the mean and the clamped step
  logic signed [MEAN_SUM_W-1:0] sum_both;
  logic signed [CD_MEAN_W-1:0] mean;
  logic signed [CD_MEAN_W-1:0] mean_delay;
  logic signed [CD_MEAN_W-1:0] mean_out;
  logic signed [CD_MEAN_W-1:0] shifted;
  logic signed [CD_MEAN_W-1:0] step;
  logic signed [CD_MEAN_W-1:0] step_bound;
  logic step_clamped;

  assign sum_both = sum_x + sum_y;
  assign step_bound = CD_MEAN_W'(cd_step_limit);

  always_ff @(posedge clk) begin
    mean <= CD_MEAN_W'(sum_both >>> 10);
    shifted <= mean >>> kcd;
    mean_delay <= mean;
    mean_out <= mean_delay;
    if (shifted > step_bound) begin
      step <= step_bound;
      step_clamped <= 1'b1;
    end else if (shifted < -step_bound) begin
      step <= -step_bound;
      step_clamped <= 1'b1;
    end else begin
      step <= shifted;
      step_clamped <= 1'b0;
    end
  end

  // Offer an update seven edges after the block
  logic [6:0] check_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_line <= '0;
    end else begin
      check_line <= {check_line[5:0], block_valid};
    end
  end

  assign load = check_line[6] & slow_en & window_full & (blocks_since >= cd_interval) & ~update_pending & ~handshake;
  assign load_data = {CD_WORD_W'(mean_out), CD_WORD_W'(step)};
  assign cd_sat = load & step_clamped;
  assign settling = settle_count != '0;

endmodule
