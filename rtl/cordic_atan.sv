// CORDIC arctangent

module cordic_atan (
  input  logic        clk,
  input  logic [31:0] phasor,
  output logic [15:0] theta
);

  localparam int GUARD = 4;
  localparam int FOLD_W = 18;
  localparam int XY_W = FOLD_W + GUARD;
  localparam int Z_W = 18;
  localparam int STAGES = 9;

  // arctangent of 2^-i in units of 2^-18 turn
  localparam int ANGLE [14] = '{32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5};

  // iterations 1 to 11 over nine register stages
  localparam int FIRST [STAGES] = '{1, 2, 3, 4, 6, 7, 8, 10, 11};
  localparam int COUNT [STAGES] = '{1, 1, 1, 2, 1, 1, 2, 1, 1};

  typedef struct packed {
    logic signed [XY_W-1:0] x;
    logic signed [XY_W-1:0] y;
    logic signed [Z_W-1:0]  z;
    logic                   swap;
    logic                   negative_i;
    logic                   negative_q;
  } vector_t;

  // fold into the first octant and take iteration 0
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic        [16:0] magnitude_i;
  logic        [16:0] magnitude_q;
  logic signed [17:0] i_minus_q;
  logic signed [17:0] q_minus_i;

  assign in_i = phasor[31:16];
  assign in_q = phasor[15:0];
  assign magnitude_i = in_i[15] ? 17'd0 - {in_i[15], in_i} : {1'b0, in_i};
  assign magnitude_q = in_q[15] ? 17'd0 - {in_q[15], in_q} : {1'b0, in_q};
  assign i_minus_q = $signed({1'b0, magnitude_i}) - $signed({1'b0, magnitude_q});
  assign q_minus_i = $signed({1'b0, magnitude_q}) - $signed({1'b0, magnitude_i});

  // After the fold y is never negative, so iteration 0 always turns the same
  // way: x becomes |I| + |Q| and y becomes minus the difference of the two.
  // The guard bits are zero here, so they are appended after the register.
  logic signed [FOLD_W-1:0] fold_x;
  logic signed [FOLD_W-1:0] fold_y;
  logic                     fold_swap;
  logic                     fold_negative_i;
  logic                     fold_negative_q;

  always_ff @(posedge clk) begin
    fold_x <= FOLD_W'(magnitude_i) + FOLD_W'(magnitude_q);
    fold_y <= i_minus_q[17] ? i_minus_q : q_minus_i;
    fold_swap <= i_minus_q[17];
    fold_negative_i <= in_i[15];
    fold_negative_q <= in_q[15];
  end

  // rotate towards the x axis
  vector_t folded;
  vector_t stage [1:STAGES];

  assign folded = '{{fold_x, GUARD'(0)}, {fold_y, GUARD'(0)}, Z_W'(ANGLE[0]), fold_swap, fold_negative_i, fold_negative_q};

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int I0 = FIRST[s];
    localparam int I1 = FIRST[s] + 1;

    vector_t                current;
    logic                   up0;
    logic signed [XY_W-1:0] y1;
    vector_t                result;

    if (s == 0) begin : g_first
      assign current = folded;
    end else begin : g_next
      assign current = stage[s];
    end

    assign up0 = !current.y[XY_W-1];
    assign y1 = up0 ? current.y - (current.x >>> I0) : current.y + (current.x >>> I0);

    if (COUNT[s] == 2) begin : g_double
      logic signed [XY_W-1:0] y_step;
      logic signed [XY_W-1:0] x_step;
      logic signed [XY_W-1:0] y_part;
      logic signed [XY_W-1:0] x_part;
      logic signed [XY_W-1:0] x_shift;
      logic signed [XY_W-1:0] y_shift;
      logic signed [XY_W-1:0] x_tail;
      logic signed [XY_W-1:0] y_tail;
      logic [XY_W-1:0]        first_carry;
      logic [XY_W-1:0]        x_carry;
      logic [XY_W-1:0]        y_carry;
      logic [I1:0]            x_low_sum;
      logic [I1:0]            y_low_sum;
      logic                   up1;
      logic signed [Z_W-1:0]  z_up;
      logic signed [Z_W-1:0]  z_down;

      // Split each shifted first-iteration result into shifted operands and
      // the carry out of the bits shifted away, so that the second iteration
      // sums all of them at once and its direction only selects a sum.
      assign y_step = current.y >>> I0;
      assign x_step = current.x >>> I0;
      assign y_part = up0 ? y_step : ~y_step;
      assign x_part = up0 ? ~x_step : x_step;
      assign first_carry = XY_W'(!up0);
      assign x_shift = current.x >>> I1;
      assign y_shift = current.y >>> I1;
      assign x_tail = y_part >>> I1;
      assign y_tail = x_part >>> I1;
      assign x_low_sum = {1'b0, current.x[I1-1:0]} + {1'b0, y_part[I1-1:0]} + (I1+1)'(!up0);
      assign y_low_sum = {1'b0, current.y[I1-1:0]} + {1'b0, x_part[I1-1:0]} + (I1+1)'(up0);
      assign x_carry = XY_W'(x_low_sum[I1]);
      assign y_carry = XY_W'(y_low_sum[I1]);
      assign up1 = !y1[XY_W-1];

      // Form both angle sums beside the x and y adders, so that the second
      // direction only selects one of them.
      assign z_up = current.z + (up0 ? Z_W'(ANGLE[I0] + ANGLE[I1]) : Z_W'(ANGLE[I1] - ANGLE[I0]));
      assign z_down = current.z + (up0 ? Z_W'(ANGLE[I0] - ANGLE[I1]) : Z_W'(-ANGLE[I0] - ANGLE[I1]));

      always_comb begin
        result = current;
        if (up1) begin
          result.x = current.x + y_part + first_carry + y_shift + y_tail + y_carry;
          result.y = current.y + x_part + XY_W'(up0) - x_shift - x_tail - x_carry;
          result.z = z_up;
        end else begin
          result.x = current.x + y_part + first_carry - y_shift - y_tail - y_carry;
          result.y = current.y + x_part + XY_W'(up0) + x_shift + x_tail + x_carry;
          result.z = z_down;
        end
      end
    end else begin : g_single
      always_comb begin
        result = current;
        result.x = up0 ? current.x + (current.y >>> I0) : current.x - (current.y >>> I0);
        result.y = y1;
        result.z = up0 ? current.z + Z_W'(ANGLE[I0]) : current.z - Z_W'(ANGLE[I0]);
      end
    end

    always_ff @(posedge clk) begin
      stage[s+1] <= result;
    end
  end

  // take iterations 12 and 13, round and unfold
  vector_t            last;
  logic               up12;
  logic signed [XY_W-1:0] y13;
  logic               negate;
  logic [15:0]        offset;
  logic [15:0]        theta_up;
  logic [15:0]        theta_down;

  assign last = stage[STAGES];
  assign up12 = !last.y[XY_W-1];
  assign y13 = up12 ? last.y - (last.x >>> 12) : last.y + (last.x >>> 12);
  assign negate = last.swap ^ last.negative_i ^ last.negative_q;

  always_comb begin
    case ({last.negative_q, last.negative_i, last.swap})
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

  // Round both candidates for the direction of iteration 13 while its
  // y adder settles.
  function automatic logic [15:0] unfold(input logic [Z_W-1:0] angle, input logic flip, input logic [15:0] base);
    logic [Z_W-1:0] rounded;
    rounded = angle + Z_W'(2);
    return (rounded[17:2] ^ {16{flip}}) + base + 16'(flip);
  endfunction

  assign theta_up = unfold(last.z + (up12 ? Z_W'(ANGLE[12] + ANGLE[13]) : Z_W'(ANGLE[13] - ANGLE[12])), negate, offset);
  assign theta_down = unfold(last.z + (up12 ? Z_W'(ANGLE[12] - ANGLE[13]) : Z_W'(-ANGLE[12] - ANGLE[13])), negate, offset);

  always_ff @(posedge clk) begin
    theta <= y13[XY_W-1] ? theta_down : theta_up;
  end

endmodule
