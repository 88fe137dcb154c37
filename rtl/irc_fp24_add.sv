// FP24 adder, d = a + b, summed exactly and rounded once to nearest even, in three stages.
// The first stage orders the operands by magnitude and finds their exponent gap. The second
// aligns the smaller one below the larger in a 19-bit window, two bits below the larger's last
// place and a sticky bit below that, and adds or subtracts it, so the sum is never negative.
// The last stage normalizes and rounds the sum, then saturates or flushes it as the cell does.
module irc_fp24_add (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic        out_valid,
  output logic [23:0] d,
  output logic        out_sat
);

  localparam int WIDTH = 19;
  localparam int FAR = 19;

  // Magnitudes, a zero exponent counting as zero
  logic [22:0] magnitude_a;
  logic [22:0] magnitude_b;

  assign magnitude_a = (|a[22:15]) ? a[22:0] : 23'd0;
  assign magnitude_b = (|b[22:15]) ? b[22:0] : 23'd0;

  // Larger magnitude first
  logic        b_larger;
  logic [22:0] larger;
  logic [22:0] smaller;
  logic        sign_larger;
  logic        sign_smaller;

  assign b_larger = magnitude_b > magnitude_a;
  assign larger = b_larger ? magnitude_b : magnitude_a;
  assign smaller = b_larger ? magnitude_a : magnitude_b;
  assign sign_larger = b_larger ? b[23] : a[23];
  assign sign_smaller = b_larger ? a[23] : b[23];

  // Exponent gap, limited to the distance at which the smaller operand lies wholly below the window
  logic [7:0] gap;
  logic [4:0] shift;

  assign gap = larger[22:15] - smaller[22:15];
  assign shift = (gap > 8'(FAR)) ? 5'(FAR) : gap[4:0];

  // Stage 1 registers
  logic [15:0] s1_larger;
  logic [15:0] s1_smaller;
  logic [4:0]  s1_shift;
  logic        s1_subtract;
  logic        s1_sign;
  logic [7:0]  s1_exponent;

  always_ff @(posedge clk) begin
    s1_larger <= {|larger[22:15], larger[14:0]};
    s1_smaller <= {|smaller[22:15], smaller[14:0]};
    s1_shift <= shift;
    s1_subtract <= sign_larger ^ sign_smaller;
    s1_sign <= sign_larger;
    s1_exponent <= larger[22:15];
  end

  // Alignment
  logic [36:0]      shifted;
  logic [WIDTH-1:0] window_larger;
  logic [WIDTH-1:0] window_smaller;
  logic [WIDTH:0]   sum;

  assign shifted = {s1_smaller, 21'd0} >> s1_shift;
  assign window_larger = {s1_larger, 3'd0};
  assign window_smaller = {shifted[36:19], |shifted[18:0]};
  assign sum = s1_subtract ? {1'b0, window_larger} - {1'b0, window_smaller}
                           : {1'b0, window_larger} + {1'b0, window_smaller};

  // Stage 2 registers
  logic [WIDTH:0] s2_sum;
  logic           s2_sign;
  logic [7:0]     s2_exponent;

  always_ff @(posedge clk) begin
    s2_sum <= sum;
    s2_sign <= s1_sign;
    s2_exponent <= s1_exponent;
  end

  // Normalization
  logic [4:0]     leading_zeros;
  logic [WIDTH:0] normalized;

  always_comb begin
    leading_zeros = 5'(WIDTH);
    for (int i = 0; i <= WIDTH; i++) begin
      if (s2_sum[i]) begin
        leading_zeros = 5'(WIDTH - i);
      end
    end
  end

  assign normalized = s2_sum << leading_zeros;

  // Rounding to nearest even. A round-up from all ones carries into bit 16.
  logic                increment;
  logic [16:0]         rounded;
  logic                carry;
  logic signed [9:0]   exponent;

  assign increment = normalized[3] && (|normalized[2:0] || normalized[4]);
  assign rounded = {1'b0, normalized[WIDTH:4]} + {16'd0, increment};
  assign carry = rounded[16];
  assign exponent = $signed({2'b00, s2_exponent}) + 10'sd1 - $signed({5'd0, leading_zeros})
                    + $signed({9'd0, carry});

  // Saturation and flush
  logic [23:0] result;
  logic        saturated;

  always_comb begin
    result = 24'd0;
    saturated = 1'b0;
    if (|s2_sum) begin
      if (exponent > 10'sd255) begin
        result = {s2_sign, 23'h7FFFFF};
        saturated = 1'b1;
      end else if (exponent >= 10'sd1) begin
        result = {s2_sign, exponent[7:0], carry ? 15'd0 : rounded[14:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    d <= result;
    out_sat <= saturated;
  end

  // Valid pipeline
  logic [2:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], in_valid};
    end
  end

  assign out_valid = valid[2];

endmodule
