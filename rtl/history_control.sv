// History slot and bank control

module history_control
  import cpe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               read_group,
  input  logic [CYCLE_W-1:0] read_cycle,
  input  logic               capture_group,
  input  logic [CYCLE_W-1:0] capture_cycle,
  input  logic               write_group,
  input  logic [CYCLE_W-1:0] write_cycle,
  input  logic               block_done,
  output logic [BANKS-1:0]   bank_ce,
  output logic               bank_we,
  output logic [7:0]         bank_addr,
  output logic               count_leaving,
  output logic               window_full
);

  localparam int GROUP_W = CYCLE_W - 2;
  localparam int BANK_W = GROUP_W - 1;

  logic [SLOT_W-1:0] slot;
  logic [SLOT_W:0]   blocks_written;
  logic [GROUPS-1:0] written;
  logic [GROUP_W-1:0] read_index;
  logic [GROUP_W-1:0] write_index;
  logic [GROUP_W-1:0] access_index;

  assign read_index = read_cycle[CYCLE_W-1:2];
  assign write_index = write_cycle[CYCLE_W-1:2];
  assign window_full = blocks_written[SLOT_W];
  // Decide at the read whether the leaving entry counts. No other group of
  // the lane writes before this group does, so the flags cannot change.
  assign count_leaving = window_full || written[read_index];

  // Reads and writes of one lane never meet, because complete groups are at
  // least four cycles apart and a group reads three cycles before it writes.
  // The read also sees the previous write of its own word for the same reason.
  assign access_index = write_group ? write_index : read_index;

  single_port: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_group && write_group));
  assign bank_we = write_group;
  assign bank_addr = {slot, access_index[GROUP_W-1]};

  always_comb begin
    bank_ce = '0;
    if (read_group || write_group) begin
      bank_ce[access_index[BANK_W-1:0]] = 1'b1;
    end
  end

  // decode the group written at the next edge
  logic [GROUPS-1:0] write_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        write_enable[g] <= capture_group && capture_cycle[CYCLE_W-1:2] == GROUP_W'(g);
      end
    end
  end

  // advance the slot after each complete block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      blocks_written <= '0;
      written <= '0;
    end else if (block_done) begin
      slot <= slot + SLOT_W'(1);
      written <= '0;
      if (!window_full) begin
        blocks_written <= blocks_written + (SLOT_W+1)'(1);
      end
    end else begin
      written <= written | write_enable;
    end
  end

endmodule
