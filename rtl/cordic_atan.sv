// CORDIC arctangent

module cordic_atan (
  input  logic        clk,
  input  logic [31:0] phasor,
  output logic [15:0] theta
);

  localparam int XY_W = 20;
  localparam int Z_W = 19;
  localparam int STAGES = 9;

  // arctangent of 2^-i in units of 2^-18 turn
  localparam int ANGLE [14] = '{32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5};

  // iterations per register stage, three every two cycles
  localparam int FIRST [STAGES] = '{0, 2, 3, 5, 6, 8, 9, 11, 12};
  localparam int COUNT [STAGES] = '{2, 1, 2, 1, 2, 1, 2, 1, 2};

  typedef struct packed {
    logic signed [XY_W-1:0] x;
    logic signed [XY_W-1:0] y;
    logic signed [Z_W-1:0]  z;
    logic                   swap;
    logic                   negative_i;
    logic                   negative_q;
  } vector_t;

  vector_t stage [STAGES+1];

  // fold into the first octant
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic        [16:0] magnitude_i;
  logic        [16:0] magnitude_q;
  logic               fold_swap;

  assign in_i = phasor[31:16];
  assign in_q = phasor[15:0];
  assign magnitude_i = in_i[15] ? 17'd0 - {in_i[15], in_i} : {1'b0, in_i};
  assign magnitude_q = in_q[15] ? 17'd0 - {in_q[15], in_q} : {1'b0, in_q};
  assign fold_swap = magnitude_q > magnitude_i;

  always_ff @(posedge clk) begin
    stage[0].x <= XY_W'(fold_swap ? magnitude_q : magnitude_i);
    stage[0].y <= XY_W'(fold_swap ? magnitude_i : magnitude_q);
    stage[0].z <= '0;
    stage[0].swap <= fold_swap;
    stage[0].negative_i <= in_i[15];
    stage[0].negative_q <= in_q[15];
  end

  // rotate towards the x axis
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int I0 = FIRST[s];
    localparam int I1 = FIRST[s] + 1;

    logic                   up0;
    logic signed [XY_W-1:0] x1;
    logic signed [XY_W-1:0] y1;
    vector_t                result;

    assign up0 = !stage[s].y[XY_W-1];
    assign x1 = up0 ? stage[s].x + (stage[s].y >>> I0) : stage[s].x - (stage[s].y >>> I0);
    assign y1 = up0 ? stage[s].y - (stage[s].x >>> I0) : stage[s].y + (stage[s].x >>> I0);

    if (COUNT[s] == 2) begin : g_double
      logic                  up1;
      logic signed [Z_W-1:0] z_up;
      logic signed [Z_W-1:0] z_down;

      // Form both angle sums beside the x and y adders, so that the second
      // direction only selects one of them.
      assign up1 = !y1[XY_W-1];
      assign z_up = stage[s].z + (up0 ? Z_W'(ANGLE[I0] + ANGLE[I1]) : Z_W'(ANGLE[I1] - ANGLE[I0]));
      assign z_down = stage[s].z + (up0 ? Z_W'(ANGLE[I0] - ANGLE[I1]) : Z_W'(-ANGLE[I0] - ANGLE[I1]));

      always_comb begin
        result = stage[s];
        result.x = up1 ? x1 + (y1 >>> I1) : x1 - (y1 >>> I1);
        result.y = up1 ? y1 - (x1 >>> I1) : y1 + (x1 >>> I1);
        result.z = up1 ? z_up : z_down;
      end
    end else begin : g_single
      always_comb begin
        result = stage[s];
        result.x = x1;
        result.y = y1;
        result.z = up0 ? stage[s].z + Z_W'(ANGLE[I0]) : stage[s].z - Z_W'(ANGLE[I0]);
      end
    end

    always_ff @(posedge clk) begin
      stage[s+1] <= result;
    end
  end

  // round to 16 bits and unfold the octant
  logic [Z_W-1:0] rounded;
  logic [15:0]    octant_angle;
  logic           negate;
  logic [15:0]    offset;

  assign rounded = stage[STAGES].z + Z_W'(2);
  assign octant_angle = rounded[17:2];
  assign negate = stage[STAGES].swap ^ stage[STAGES].negative_i ^ stage[STAGES].negative_q;

  always_comb begin
    case ({stage[STAGES].negative_q, stage[STAGES].negative_i, stage[STAGES].swap})
      3'b000:  offset = 16'h0000;
      3'b001:  offset = 16'h4000;
      3'b010:  offset = 16'h8000;
      3'b011:  offset = 16'h4000;
      3'b100:  offset = 16'h0000;
      3'b101:  offset = 16'hC000;
      3'b110:  offset = 16'h8000;
      default: offset = 16'hC000;
    endcase
  end

  always_ff @(posedge clk) begin
    theta <= (octant_angle ^ {16{negate}}) + offset + 16'(negate);
  end

endmodule
