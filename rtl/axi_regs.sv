// AXI4-Lite register file

module axi_regs
  import cpe_pkg::*;
(
  input  logic axi_clk,
  input  logic s_axi_aresetn,
  input  logic core_ready,

  input  logic [11:0] s_axi_awaddr,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,

  output logic fast_en,
  output logic slow_en,
  output logic offset_en,
  output logic freeze,
  output logic [GAIN_W-1:0] kp,
  output logic [GAIN_W-1:0] ki,
  output logic [GAIN_W-1:0] kb,
  output logic [GAIN_W-1:0] kc,
  output logic [GAIN_W-1:0] kcd,
  output logic [LIMIT_W-1:0] nu_limit,
  output logic [LIMIT_W-1:0] b_limit,
  output logic [LIMIT_W-1:0] c_limit,
  output logic [LIMIT_W-1:0] cd_step_limit,
  output logic [COUNT_W-1:0] cd_interval,
  output logic [COUNT_W-1:0] cd_settle,
  output logic [COUNT_W-1:0] offset_settle,

  output logic write_pulse,
  output logic [5:0] clear_flags,
  output logic [3:0] clear_counts,

  input  logic [31:0] status,
  input  logic [31:0] block_count,
  input  logic [15:0] frame_count,
  input  logic [15:0] sat_count,
  input  logic [15:0] cd_updates,
  input  logic [COEF_W-1:0] phi_x,
  input  logic [COEF_W-1:0] slope_x,
  input  logic [COEF_W-1:0] curve_x,
  input  logic [COEF_W-1:0] nu_x,
  input  logic [COEF_W-1:0] phi_y,
  input  logic [COEF_W-1:0] slope_y,
  input  logic [COEF_W-1:0] curve_y,
  input  logic [COEF_W-1:0] nu_y
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // word addresses
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] GAINS = 10'h001;
  localparam logic [9:0] NU_LIMIT = 10'h002;
  localparam logic [9:0] B_LIMIT = 10'h003;
  localparam logic [9:0] C_LIMIT = 10'h004;
  localparam logic [9:0] CD_STEP_LIMIT = 10'h005;
  localparam logic [9:0] CD_INTERVAL = 10'h006;
  localparam logic [9:0] CD_SETTLE = 10'h007;
  localparam logic [9:0] OFFSET_SETTLE = 10'h008;
  localparam logic [9:0] STATUS = 10'h010;
  localparam logic [9:0] BLOCK_COUNT = 10'h011;
  localparam logic [9:0] FRAME_COUNT = 10'h012;
  localparam logic [9:0] SAT_COUNT = 10'h013;
  localparam logic [9:0] CD_UPDATES = 10'h014;
  localparam logic [9:0] PHI_X = 10'h020;
  localparam logic [9:0] B_X = 10'h021;
  localparam logic [9:0] C_X = 10'h022;
  localparam logic [9:0] NU_X = 10'h023;
  localparam logic [9:0] PHI_Y = 10'h024;
  localparam logic [9:0] B_Y = 10'h025;
  localparam logic [9:0] C_Y = 10'h026;
  localparam logic [9:0] NU_Y = 10'h027;

  function automatic logic known_address(input logic [9:0] word);
    known_address = (word <= OFFSET_SETTLE) || (word >= STATUS && word <= CD_UPDATES) || (word >= PHI_X && word <= NU_Y);
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] current, input logic [31:0] data, input logic [3:0] strobe);
    for (int i = 0; i < 4; i++) begin
      merge_bytes[8*i +: 8] = strobe[i] ? data[8*i +: 8] : current[8*i +: 8];
    end
  endfunction

  // Hold ready high while a channel is idle
  // Each ready output is a register, because the port budgets leave no time for a path from valid or from the
  // core reset line to ready. With rst_n first sampled low at clk edge t0, the latest accepting edge is t0 when
  // axi_clk rises at t0 and t0+1 otherwise, so every accepted write acts in clk by t0+2, before the core reset.
  logic address_taken;
  logic data_taken;
  logic address_held;
  logic data_held;
  logic write_accept;
  logic write_response;
  logic read_accept;
  logic read_response;
  logic [9:0] held_word;
  logic [31:0] held_data;
  logic [3:0] held_strobe;
  logic [9:0] write_word;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [9:0] read_word;

  assign address_taken = s_axi_awvalid & s_axi_awready;
  assign data_taken = s_axi_wvalid & s_axi_wready;
  assign write_accept = (address_taken | address_held) & (data_taken | data_held);
  assign write_response = write_accept | (s_axi_bvalid & ~s_axi_bready);
  assign read_accept = s_axi_arvalid & s_axi_arready;
  assign read_response = read_accept | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      address_held <= (address_held | address_taken) & ~write_accept;
      data_held <= (data_held | data_taken) & ~write_accept;
      s_axi_awready <= core_ready & ~write_response & ~((address_held | address_taken) & ~write_accept);
      s_axi_wready <= core_ready & ~write_response & ~((data_held | data_taken) & ~write_accept);
      s_axi_arready <= core_ready & ~read_response;
    end
  end

  // Keep the channel that arrives first
  always_ff @(posedge axi_clk) begin
    if (address_taken) begin
      held_word <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (data_taken) begin
      held_data <= s_axi_wdata;
      held_strobe <= s_axi_wstrb;
    end
  end

  // Take a held channel in place of the port
  assign write_word = address_held ? held_word : s_axi_awaddr[11:2];
  assign write_data = data_held ? held_data : s_axi_wdata;
  assign write_strobe = data_held ? held_strobe : s_axi_wstrb;
  assign read_word = s_axi_araddr[11:2];

  // Write the settings
  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      {freeze, offset_en, slow_en, fast_en} <= CTRL_RESET;
      kp <= KP_RESET;
      ki <= KI_RESET;
      kb <= KB_RESET;
      kc <= KC_RESET;
      kcd <= KCD_RESET;
      nu_limit <= LIMIT_RESET;
      b_limit <= LIMIT_RESET;
      c_limit <= LIMIT_RESET;
      cd_step_limit <= LIMIT_RESET;
      cd_interval <= CD_INTERVAL_RESET;
      cd_settle <= CD_SETTLE_RESET;
      offset_settle <= OFFSET_SETTLE_RESET;
    end else if (write_accept) begin
      case (write_word)
        CTRL: {freeze, offset_en, slow_en, fast_en} <= 4'(merge_bytes({28'b0, freeze, offset_en, slow_en, fast_en}, write_data, write_strobe));
        GAINS: {kcd, kc, kb, ki, kp} <= 20'(merge_bytes({12'b0, kcd, kc, kb, ki, kp}, write_data, write_strobe));
        NU_LIMIT: nu_limit <= LIMIT_W'(merge_bytes(32'(nu_limit), write_data, write_strobe));
        B_LIMIT: b_limit <= LIMIT_W'(merge_bytes(32'(b_limit), write_data, write_strobe));
        C_LIMIT: c_limit <= LIMIT_W'(merge_bytes(32'(c_limit), write_data, write_strobe));
        CD_STEP_LIMIT: cd_step_limit <= LIMIT_W'(merge_bytes(32'(cd_step_limit), write_data, write_strobe));
        CD_INTERVAL: cd_interval <= COUNT_W'(merge_bytes(32'(cd_interval), write_data, write_strobe));
        CD_SETTLE: cd_settle <= COUNT_W'(merge_bytes(32'(cd_settle), write_data, write_strobe));
        OFFSET_SETTLE: offset_settle <= COUNT_W'(merge_bytes(32'(offset_settle), write_data, write_strobe));
        default: ;
      endcase
    end
  end

  // Pass flag and counter clears to the clk domain for one axi_clk cycle
  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      write_pulse <= 1'b0;
      clear_flags <= '0;
      clear_counts <= '0;
    end else if (write_accept && write_strobe != 4'b0) begin
      write_pulse <= (write_word >= STATUS) && (write_word <= CD_UPDATES);
      clear_flags <= (write_word == STATUS) ? write_data[5:0] : 6'b0;
      clear_counts[0] <= write_word == BLOCK_COUNT;
      clear_counts[1] <= write_word == FRAME_COUNT;
      clear_counts[2] <= write_word == SAT_COUNT;
      clear_counts[3] <= write_word == CD_UPDATES;
    end else begin
      write_pulse <= 1'b0;
      clear_flags <= '0;
      clear_counts <= '0;
    end
  end

  // Answer each write
  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else if (write_accept) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= known_address(write_word) ? OKAY : SLVERR;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // Snapshot the loop state when PHI_X is read
  logic [COEF_W-1:0] snap_slope_x;
  logic [COEF_W-1:0] snap_curve_x;
  logic [COEF_W-1:0] snap_nu_x;
  logic [COEF_W-1:0] snap_phi_y;
  logic [COEF_W-1:0] snap_slope_y;
  logic [COEF_W-1:0] snap_curve_y;
  logic [COEF_W-1:0] snap_nu_y;

  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      snap_slope_x <= '0;
      snap_curve_x <= '0;
      snap_nu_x <= '0;
      snap_phi_y <= '0;
      snap_slope_y <= '0;
      snap_curve_y <= '0;
      snap_nu_y <= '0;
    end else if (read_accept && read_word == PHI_X) begin
      snap_slope_x <= slope_x;
      snap_curve_x <= curve_x;
      snap_nu_x <= nu_x;
      snap_phi_y <= phi_y;
      snap_slope_y <= slope_y;
      snap_curve_y <= curve_y;
      snap_nu_y <= nu_y;
    end
  end

  // Select the read value
  logic [31:0] read_value;

  always_comb begin
    case (read_word)
      CTRL: read_value = {28'b0, freeze, offset_en, slow_en, fast_en};
      GAINS: read_value = {12'b0, kcd, kc, kb, ki, kp};
      NU_LIMIT: read_value = 32'(nu_limit);
      B_LIMIT: read_value = 32'(b_limit);
      C_LIMIT: read_value = 32'(c_limit);
      CD_STEP_LIMIT: read_value = 32'(cd_step_limit);
      CD_INTERVAL: read_value = 32'(cd_interval);
      CD_SETTLE: read_value = 32'(cd_settle);
      OFFSET_SETTLE: read_value = 32'(offset_settle);
      STATUS: read_value = status;
      BLOCK_COUNT: read_value = block_count;
      FRAME_COUNT: read_value = 32'(frame_count);
      SAT_COUNT: read_value = 32'(sat_count);
      CD_UPDATES: read_value = 32'(cd_updates);
      PHI_X: read_value = 32'(phi_x);
      B_X: read_value = 32'(signed'(snap_slope_x));
      C_X: read_value = 32'(signed'(snap_curve_x));
      NU_X: read_value = 32'(signed'(snap_nu_x));
      PHI_Y: read_value = 32'(snap_phi_y);
      B_Y: read_value = 32'(signed'(snap_slope_y));
      C_Y: read_value = 32'(signed'(snap_curve_y));
      NU_Y: read_value = 32'(signed'(snap_nu_y));
      default: read_value = 32'b0;
    endcase
  end

  // Return the value as it stood before any write on the same edge
  always_ff @(posedge axi_clk) begin
    if (!s_axi_aresetn) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else if (read_accept) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= known_address(read_word) ? OKAY : SLVERR;
      s_axi_rdata <= read_value;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
