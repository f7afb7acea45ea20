// Core status flags and counters

module status_regs (
  input  logic clk,
  input  logic rst_n,

  // one axi_clk cycle long, from the register file
  input  logic write_pulse,
  input  logic [5:0] clear_flags,
  input  logic [3:0] clear_counts,

  input  logic [3:0] frame_err,
  input  logic block_start,
  input  logic mismatch,
  input  logic nu_sat,
  input  logic b_sat,
  input  logic c_sat,
  input  logic sat_block,
  input  logic cd_sat,
  input  logic cd_handshake,

  input  logic cd_window_full,
  input  logic [3:0] hist_full,
  input  logic cd_pending,
  input  logic settling,
  input  logic hist_hold,

  output logic [31:0] status,
  output logic [31:0] block_count,
  output logic [15:0] frame_count,
  output logic [15:0] sat_count,
  output logic [15:0] cd_updates
);

  // Act on the first clk cycle of each write pulse
  logic pulse_seen;
  logic write_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_seen <= 1'b0;
    end else begin
      pulse_seen <= write_pulse;
    end
  end

  assign write_now = write_pulse & ~pulse_seen;

  // Set and clear the sticky flags
  // An event in the same cycle as its clear leaves the flag set.
  logic [5:0] flags;
  logic [5:0] events;
  logic [5:0] clears;
  logic frame_any;

  assign frame_any = |frame_err;
  assign events = {cd_sat, c_sat, b_sat, nu_sat, mismatch, frame_any};
  assign clears = write_now ? clear_flags : 6'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~clears) | events;
    end
  end

  // Count events, a clear in the same cycle leaving the new event
  logic frame_event;

  assign frame_event = frame_any | mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_count <= '0;
      frame_count <= '0;
      sat_count <= '0;
      cd_updates <= '0;
    end else begin
      if (write_now && clear_counts[0]) begin
        block_count <= {31'b0, block_start};
      end else if (block_start) begin
        block_count <= block_count + 1'b1;
      end

      if (write_now && clear_counts[1]) begin
        frame_count <= {15'b0, frame_event};
      end else if (frame_event && frame_count != '1) begin
        frame_count <= frame_count + 1'b1;
      end

      if (write_now && clear_counts[2]) begin
        sat_count <= {15'b0, sat_block};
      end else if (sat_block && sat_count != '1) begin
        sat_count <= sat_count + 1'b1;
      end

      if (write_now && clear_counts[3]) begin
        cd_updates <= {15'b0, cd_handshake};
      end else if (cd_handshake && cd_updates != '1) begin
        cd_updates <= cd_updates + 1'b1;
      end
    end
  end

  assign status = {19'b0, hist_hold, settling, cd_pending, &hist_full, cd_window_full, 2'b0, flags};

endmodule
