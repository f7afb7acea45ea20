// Lane history and running means

module lane_history
  import cpe_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
`ifdef CPE_GATED_CLOCKS
  input  logic                     scan_en,
`endif
  input  logic                     entry_valid,
  input  logic [CYCLE_W-1:0]       entry_cycle,
  input  logic signed [RESIDUAL_W-1:0] entry,
  input  logic                     read_group,
  input  logic [CYCLE_W-1:0]       read_cycle,
  input  logic                     capture_group,
  input  logic [CYCLE_W-1:0]       capture_cycle,
  input  logic                     count_leaving,
  input  logic [BANKS-1:0]         bank_ce,
  input  logic                     bank_we,
  input  logic [7:0]               bank_addr,
  input  logic [CYCLE_W-1:0]       unwrap_stream,
  input  logic [CYCLE_W-1:0]       correction_stream,
  output logic signed [PHASE_W-1:0] unwrap_offset,
  output logic signed [PHASE_W-1:0] correction_offset
);

  localparam int GROUP_W = CYCLE_W - 2;
  localparam int BANK_W = GROUP_W - 1;

  // saturate the residual to a history entry
  logic signed [15:0] saturated;

  always_comb begin
    if (entry[RESIDUAL_W-1] != entry[RESIDUAL_W-2]) begin
      saturated = entry[RESIDUAL_W-1] ? 16'sh8000 : 16'sh7FFF;
    end else begin
      saturated = entry[15:0];
    end
  end

  // collect the four entries of a group
  logic [3:0][15:0] collect;

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      collect[entry_cycle[1:0]] <= saturated;
    end
  end

  // hold the new word and each entry's change against the leaving word
  logic [BANKS-1:0][63:0] bank_rdata;
  logic [3:0][15:0]       leaving_word;
  logic [3:0][15:0]       new_word;
  logic signed [16:0]     change [4];

  // note which bank is read and whether its entries leave the window
  logic [BANKS-1:0] read_bank;
  logic             leaving_read;
  logic             leaving_counts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= '0;
      leaving_read <= 1'b0;
      leaving_counts <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        read_bank[b] <= read_group && read_cycle[BANK_W+1:2] == BANK_W'(b);
      end
      leaving_read <= count_leaving;
      leaving_counts <= leaving_read;
    end
  end

  // register the leaving word as it leaves the SRAM
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (read_bank[b]) begin
        leaving_word <= bank_rdata[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_group) begin
      new_word <= collect;
      for (int k = 0; k < 4; k++) begin
        if (leaving_counts) begin
          change[k] <= 17'($signed(collect[k])) - 17'($signed(leaving_word[k]));
        end else begin
          change[k] <= 17'($signed(collect[k]));
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_256x64 u_sram (
      .clk   (clk),
`ifdef CPE_GATED_CLOCKS
      .scan_en (scan_en),
`endif
      .ce    (bank_ce[b]),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (new_word),
      .rdata (bank_rdata[b])
    );
  end

  // Decode the group written at the next edge one cycle early, so that each
  // lane drives its own enables of the running sums.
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

  // update the running sums of the group
`ifdef CPE_GATED_CLOCKS
  // Packed, since the groups' sums load on clocks of their own and make no memory
  logic [LANE_STREAMS-1:0][MEAN_W-1:0] mean_sum;
`else
  logic signed [MEAN_W-1:0] mean_sum [LANE_STREAMS];
`endif

`ifdef CPE_GATED_CLOCKS
  // Clock each group's sums only at its write and in reset, since they load once a block
  logic [GROUPS-1:0] group_gclk;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_gate
    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (write_enable[g] || !rst_n),
      .test_enable (scan_en),
      .gclk        (group_gclk[g])
    );
  end
`endif

  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic signed [MEAN_W-1:0] current;
    logic signed [MEAN_W-1:0] updated;

    always_comb begin
      current = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (write_enable[g]) begin
          current = current | mean_sum[4*g+k];
        end
      end
    end

    assign updated = current + MEAN_W'(change[k]);

`ifdef CPE_GATED_CLOCKS
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      always_ff @(posedge group_gclk[g]) begin
        if (!rst_n) begin
          mean_sum[4*g+k] <= '0;
        end else if (write_enable[g]) begin
          mean_sum[4*g+k] <= updated;
        end
      end
    end
`else
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          mean_sum[4*g+k] <= '0;
        end else if (write_enable[g]) begin
          mean_sum[4*g+k] <= updated;
        end
      end
    end
`endif
  end

  // read the offsets
  assign unwrap_offset = mean_sum[unwrap_stream][MEAN_W-1:7];
  assign correction_offset = mean_sum[correction_stream][MEAN_W-1:7];

endmodule
