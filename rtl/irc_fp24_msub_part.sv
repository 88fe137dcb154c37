// One part of the multiply-subtract cell, d = a + s1*x1*y1 + s2*x2*y2, summed exactly and rounded once.
// The first stage multiplies the significands and ranks the three terms by exponent. The second stage
// aligns them in a 72-bit window anchored at the largest term and adds them. The last stage normalizes
// the signed sum and rounds its magnitude to nearest even, and a fourth stage, where asked for, puts a
// register between normalization and rounding.
//
// Why the window rounds exactly. Each term is M * 2^(T-31) in window units, M a 32-bit integer with its
// leading one in bit 31 or 30, so its magnitude lies in [2^(T-1), 2^(T+1)). Call the ranked terms X, Y
// and Z (tops tX >= tY >= tZ) and d = tX - tY. The window holds positions tX+3 (sign) down to tX-67,
// and a sticky position below. X is never shifted, and Y is shifted by min(d, 33), so it lands whole.
// Z is shifted to its true place and what falls below the window is ORed into the sticky bit. Its
// shift stops at 68, where all of Z is below the window, so no bit leaves the shifter unseen.
// The sticky bit stands in for a tail of the same sign smaller than one window step, which leaves the
// rounding unchanged whenever the rounding boundaries are multiples of that step, that is whenever the
// result has its leading bit at tX-51 or higher. The cases:
// * d >= 34: |Y+Z| < 2^(tX-32), below the last bit of X, so only its sign matters. We place Y at 33
//   and keep Z at its true distance from Y, and the one truncated term keeps the sign of Y+Z exact.
// * 3 <= d <= 33: |X+Y| > 2^(tX-2), and a truncated Z is below 2^(tX-36), so no deep cancellation.
// * d <= 2 and X+Y nonzero: X+Y is a multiple of 2^(tY-31), so |X+Y| >= 2^(tX-33). Z is truncated
//   only when tZ <= tX-37, and the result then keeps its leading bit at tX-34 or higher.
// * d <= 1 and X+Y = 0: the result is Z alone. Within 50 of X its top 18 bits are inside the window.
//   Further down we move it up to 50. With X+Y nonzero that move cannot change the rounding, because
//   the result then has its leading bit at tX-33 or higher and both places of Z are below its half
//   step. A sum with nothing at or above tX-48 tells us that X+Y was zero, and we take the exponent
//   from Z.
module irc_fp24_msub_part #(
  parameter int STAGES = 3
) (
  input  logic        clk,
  input  logic [23:0] a,
  input  logic [23:0] x1,
  input  logic [23:0] y1,
  input  logic        negate1,
  input  logic [23:0] x2,
  input  logic [23:0] y2,
  input  logic        negate2,
  output logic [23:0] d,
  output logic        sat
);

  localparam int WIDTH = 72;

  // Operand fields
  logic a_nonzero;
  logic x1_nonzero;
  logic y1_nonzero;
  logic x2_nonzero;
  logic y2_nonzero;

  assign a_nonzero = |a[22:15];
  assign x1_nonzero = |x1[22:15];
  assign y1_nonzero = |y1[22:15];
  assign x2_nonzero = |x2[22:15];
  assign y2_nonzero = |y2[22:15];

  // Products, formed with the leading one even for a zero operand, whose term the ranking clears
  logic [31:0] product1;
  logic [31:0] product2;

  assign product1 = {1'b1, x1[14:0]} * {1'b1, y1[14:0]};
  assign product2 = {1'b1, x2[14:0]} * {1'b1, y2[14:0]};

  // Term tops, biased so that a zero term has top 0
  logic [8:0] top_a;
  logic [8:0] top_1;
  logic [8:0] top_2;

  assign top_a = a_nonzero ? {1'b0, a[22:15]} + 9'd127 : 9'd0;
  assign top_1 = (x1_nonzero && y1_nonzero) ? {1'b0, x1[22:15]} + {1'b0, y1[22:15]} : 9'd0;
  assign top_2 = (x2_nonzero && y2_nonzero) ? {1'b0, x2[22:15]} + {1'b0, y2[22:15]} : 9'd0;

  // Term signs
  logic sign_a;
  logic sign_1;
  logic sign_2;

  assign sign_a = a[23];
  assign sign_1 = x1[23] ^ y1[23] ^ negate1;
  assign sign_2 = x2[23] ^ y2[23] ^ negate2;

  // Ranking, ties going to the earlier term
  logic a_over_1;
  logic a_over_2;
  logic one_over_2;
  logic [2:0] select_x;
  logic [2:0] select_z;
  logic [2:0] select_y;

  assign a_over_1 = top_a >= top_1;
  assign a_over_2 = top_a >= top_2;
  assign one_over_2 = top_1 >= top_2;

  assign select_x[0] = a_over_1 && a_over_2;
  assign select_x[1] = !a_over_1 && one_over_2;
  assign select_x[2] = !a_over_2 && !one_over_2;

  assign select_z[0] = !a_over_1 && !a_over_2;
  assign select_z[1] = a_over_1 && !one_over_2;
  assign select_z[2] = a_over_2 && one_over_2;

  assign select_y = ~(select_x | select_z);

  // Selections that let a zero term through as zero
  logic [2:0] term_nonzero;
  logic [2:0] enable_x;
  logic [2:0] enable_y;
  logic [2:0] enable_z;

  assign term_nonzero = {x2_nonzero && y2_nonzero, x1_nonzero && y1_nonzero, a_nonzero};
  assign enable_x = select_x & term_nonzero;
  assign enable_y = select_y & term_nonzero;
  assign enable_z = select_z & term_nonzero;

  logic [8:0] top_x;
  logic [8:0] top_y;
  logic [8:0] top_z;
  logic sign_x;
  logic sign_y;
  logic sign_z;

  always_comb begin
    top_x = ({9{select_x[0]}} & top_a) | ({9{select_x[1]}} & top_1) | ({9{select_x[2]}} & top_2);
    top_y = ({9{select_y[0]}} & top_a) | ({9{select_y[1]}} & top_1) | ({9{select_y[2]}} & top_2);
    top_z = ({9{select_z[0]}} & top_a) | ({9{select_z[1]}} & top_1) | ({9{select_z[2]}} & top_2);
    sign_x = (select_x[0] & sign_a) | (select_x[1] & sign_1) | (select_x[2] & sign_2);
    sign_y = (select_y[0] & sign_a) | (select_y[1] & sign_1) | (select_y[2] & sign_2);
    sign_z = (select_z[0] & sign_a) | (select_z[1] & sign_1) | (select_z[2] & sign_2);
  end

  // Gaps between ranked tops
  logic [8:0] gap_xy;
  logic [8:0] gap_xz;
  logic [8:0] gap_yz;

  assign gap_xy = top_x - top_y;
  assign gap_xz = top_x - top_z;
  assign gap_yz = top_y - top_z;

  // Alignment amounts
  logic y_far;
  logic [5:0] shift_y;
  logic [9:0] distance_z;
  logic move_z;
  logic [6:0] shift_z;

  assign y_far = gap_xy > 9'd33;
  assign shift_y = y_far ? 6'd33 : gap_xy[5:0];
  assign distance_z = y_far ? 10'd33 + {1'b0, gap_yz} : {1'b0, gap_xz};
  assign move_z = (gap_xy <= 9'd1) && (gap_xz > 9'd50);

  always_comb begin
    if (move_z) begin
      shift_z = 7'd50;
    end else if (distance_z > 10'd68) begin
      shift_z = 7'd68;
    end else begin
      shift_z = distance_z[6:0];
    end
  end

  // Exponent bases for the two outcomes of the Z move. They lie between -124 and 436, so ten
  // bits hold them, and the difference with the leading zeros below widens them again.
  logic signed [9:0] base_x;
  logic signed [9:0] base_z;

  assign base_x = $signed({1'b0, top_x}) - 10'sd124;
  assign base_z = $signed({1'b0, top_z}) - 10'sd74;

  // Stage 1 registers
  logic [14:0] s1_fraction_a;
  logic [31:0] s1_product1;
  logic [31:0] s1_product2;
  logic [2:0] s1_select_x;
  logic [2:0] s1_select_y;
  logic [2:0] s1_select_z;
  logic [5:0] s1_shift_y;
  logic [6:0] s1_shift_z;
  logic s1_negate_y;
  logic s1_negate_z;
  logic s1_sign_x;
  logic s1_move_z;
  logic signed [9:0] s1_base_x;
  logic signed [9:0] s1_base_z;

  always_ff @(posedge clk) begin
    s1_fraction_a <= a[14:0];
    s1_product1 <= product1;
    s1_product2 <= product2;
    s1_select_x <= enable_x;
    s1_select_y <= enable_y;
    s1_select_z <= enable_z;
    s1_shift_y <= shift_y;
    s1_shift_z <= shift_z;
    s1_negate_y <= sign_y ^ sign_x;
    s1_negate_z <= sign_z ^ sign_x;
    s1_sign_x <= sign_x;
    s1_move_z <= move_z;
    s1_base_x <= base_x;
    s1_base_z <= base_z;
  end

  // Terms by rank
  logic [31:0] term_a;
  logic [31:0] magnitude_x;
  logic [31:0] magnitude_y;
  logic [31:0] magnitude_z;

  assign term_a = {2'b01, s1_fraction_a, 15'd0};

  always_comb begin
    magnitude_x = ({32{s1_select_x[0]}} & term_a) | ({32{s1_select_x[1]}} & s1_product1) | ({32{s1_select_x[2]}} & s1_product2);
    magnitude_y = ({32{s1_select_y[0]}} & term_a) | ({32{s1_select_y[1]}} & s1_product1) | ({32{s1_select_y[2]}} & s1_product2);
    magnitude_z = ({32{s1_select_z[0]}} & term_a) | ({32{s1_select_z[1]}} & s1_product1) | ({32{s1_select_z[2]}} & s1_product2);
  end

  // Alignment
  logic [WIDTH-1:0] window_x;
  logic [WIDTH-1:0] window_y;
  logic [100:0] shifted_z;
  logic sticky_z;
  logic [WIDTH-1:0] window_z;

  assign window_x = {3'd0, magnitude_x, 37'd0};
  assign window_y = {3'd0, magnitude_y, 37'd0} >> s1_shift_y;
  assign shifted_z = {magnitude_z, 69'd0} >> s1_shift_z;
  assign sticky_z = |shifted_z[32:0];
  assign window_z = {3'd0, shifted_z[100:33], sticky_z};

  // Sum relative to the sign of X
  logic [WIDTH-1:0] addend_y;
  logic [WIDTH-1:0] addend_z;
  logic [WIDTH-1:0] sum;

  assign addend_y = s1_negate_y ? ~window_y : window_y;
  assign addend_z = s1_negate_z ? ~window_z : window_z;
  assign sum = window_x + addend_y + addend_z + {{(WIDTH - 1){1'b0}}, s1_negate_y} + {{(WIDTH - 1){1'b0}}, s1_negate_z};

  // Stage 2 registers
  logic [WIDTH-1:0] s2_sum;
  logic s2_sign_x;
  logic s2_move_z;
  logic signed [9:0] s2_base_x;
  logic signed [9:0] s2_base_z;

  always_ff @(posedge clk) begin
    s2_sum <= sum;
    s2_sign_x <= s1_sign_x;
    s2_move_z <= s1_move_z;
    s2_base_x <= s1_base_x;
    s2_base_z <= s1_base_z;
  end

  // Leading one, found on the ones' complement of a negative sum
  logic sum_negative;
  logic [WIDTH-2:0] ones;
  logic [6:0] leading_zeros;

  assign sum_negative = s2_sum[WIDTH-1];
  assign ones = s2_sum[WIDTH-2:0] ^ {(WIDTH - 1){sum_negative}};

  always_comb begin
    leading_zeros = 7'(WIDTH - 1);
    for (int i = 0; i <= WIDTH - 2; i++) begin
      if (ones[i]) begin
        leading_zeros = 7'(WIDTH - 2 - i);
      end
    end
  end

  // Normalization of the signed sum, keeping the top 18 bits and ORing the rest
  logic [71:0] shift_64;
  logic [71:0] shift_32;
  logic [48:0] shift_16;
  logic [32:0] shift_8;
  logic [24:0] shift_4;
  logic [20:0] shift_2;
  logic [18:0] shift_1;
  logic [17:0] field;
  logic below_field;

  assign shift_64 = leading_zeros[6] ? {s2_sum[7:0], 64'd0} : s2_sum;
  assign shift_32 = leading_zeros[5] ? {shift_64[39:0], 32'd0} : shift_64;
  assign shift_16 = leading_zeros[4] ? {shift_32[55:23], 16'd0} : shift_32[71:23];
  assign shift_8 = leading_zeros[3] ? {shift_16[40:16], 8'd0} : shift_16[48:16];
  assign shift_4 = leading_zeros[2] ? {shift_8[28:8], 4'd0} : shift_8[32:8];
  assign shift_2 = leading_zeros[1] ? {shift_4[22:4], 2'd0} : shift_4[24:4];
  assign shift_1 = leading_zeros[0] ? {shift_2[19:2], 1'b0} : shift_2[20:2];
  assign field = shift_1[18:1];
  assign below_field = |shift_32[22:0] || |shift_16[15:0] || |shift_8[7:0] || |shift_4[3:0] || |shift_2[1:0] || shift_1[0];

  logic z_alone;
  logic signed [10:0] exponent_base;

  assign z_alone = s2_move_z && !(|ones[WIDTH-2:20]);
  assign exponent_base = 11'(z_alone ? s2_base_z : s2_base_x) - $signed({4'd0, leading_zeros});

  // Optional register between normalization and rounding
  logic [17:0] r_field;
  logic r_below_field;
  logic r_negative;
  logic r_nonzero;
  logic r_sign;
  logic signed [10:0] r_exponent;

  if (STAGES >= 4) begin : g_normalize_register
    always_ff @(posedge clk) begin
      r_field <= field;
      r_below_field <= below_field;
      r_negative <= sum_negative;
      r_nonzero <= sum_negative || |ones;
      r_sign <= s2_sign_x ^ sum_negative;
      r_exponent <= exponent_base;
    end
  end else begin : g_normalize_direct
    assign r_field = field;
    assign r_below_field = below_field;
    assign r_negative = sum_negative;
    assign r_nonzero = sum_negative || |ones;
    assign r_sign = s2_sign_x ^ sum_negative;
    assign r_exponent = exponent_base;
  end

  // Negation and rounding to nearest even in one increment. For a negative sum the magnitude is
  // ~field plus one when nothing lies below the field; we fold that carry and the round increment
  // into a single bit. The ones' complement search finds a power of two one place low, and its
  // increment then carries into bit 16, as does a round-up from all ones.
  logic [16:0] upper;
  logic increment;
  logic [16:0] rounded;
  logic carry;
  logic signed [10:0] exponent;

  always_comb begin
    if (!r_negative) begin
      upper = r_field[17:1];
      increment = r_field[0] && (r_below_field || r_field[1]);
    end else begin
      upper = ~r_field[17:1];
      if (r_below_field) begin
        increment = !r_field[0];
      end else if (!r_field[0]) begin
        increment = 1'b1;
      end else begin
        increment = !r_field[1];
      end
    end
  end

  assign rounded = upper + {16'd0, increment};
  assign carry = rounded[16];
  assign exponent = r_exponent + $signed({10'd0, carry});

  // Saturation and flush
  logic [23:0] result;
  logic saturated;

  always_comb begin
    result = 24'd0;
    saturated = 1'b0;
    if (r_nonzero) begin
      if (exponent > 11'sd255) begin
        result = {r_sign, 23'h7FFFFF};
        saturated = 1'b1;
      end else if (exponent >= 11'sd1) begin
        result = {r_sign, exponent[7:0], carry ? 15'd0 : rounded[14:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    d <= result;
    sat <= saturated;
  end

endmodule
