// FP24 reciprocal, r = 1/p rounded to nearest. A 128-entry seed and one Newton step give a quotient
// estimate that is at most two units low, and a remainder check picks the exact 17-bit quotient.
// Its lowest bit is the round bit, and the quotient of a significand other than 1.0 is never exact,
// so rounding up on that bit is round to nearest. A zero p gives the largest positive value.
module irc_recip #(
  parameter int STAGES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [23:0] p,
  output logic        out_valid,
  output logic [23:0] r,
  output logic        out_pivot
);

  if (STAGES != 4) begin : g_stages_check
    initial assert (0) else $fatal(1, "irc_recip is built for four stages only");
  end

  // Seed for significands in [1 + i/128, 1 + (i+1)/128), the reciprocal of the midpoint in 12 bits
  function automatic logic [127:0][11:0] seed_table();
    logic [127:0][11:0] table_value;
    for (int i = 0; i < 128; i++) begin
      table_value[i] = 12'((2 ** 21 + 256 + 2 * i + 1) / (2 * (256 + 2 * i + 1)));
    end
    return table_value;
  endfunction

  localparam logic [127:0][11:0] SEED = seed_table();

  // Seed and the Newton error term
  logic [15:0] significand;
  logic [11:0] seed;
  logic [27:0] seed_product;
  logic [28:0] error_term;

  assign significand = {1'b1, p[14:0]};
  assign seed = SEED[p[14:8]];
  assign seed_product = significand * seed;
  assign error_term = 29'h1000_0000 - {1'b0, seed_product};

  // Every seed lies in [2048, 4096) and every significand in [1, 2), so their top bits are
  // always one. The stage registers hold the bits below, and the ones are put back where used.
  logic [22:0] s1_error;
  logic [10:0] s1_seed;
  logic [14:0] s1_fraction;
  logic [7:0] s1_exponent;
  logic s1_sign;

  always_ff @(posedge clk) begin
    s1_error <= error_term[27:5];
    s1_seed <= seed[10:0];
    s1_fraction <= p[14:0];
    s1_exponent <= p[22:15];
    s1_sign <= p[23];
  end

  // Newton step
  logic [34:0] refined;

  assign refined = {1'b1, s1_seed} * s1_error;

  logic [17:0] s2_estimate;
  logic [14:0] s2_fraction;
  logic [7:0] s2_exponent;
  logic s2_sign;

  always_ff @(posedge clk) begin
    s2_estimate <= refined[34:17];
    s2_fraction <= s1_fraction;
    s2_exponent <= s1_exponent;
    s2_sign <= s1_sign;
  end

  // Remainder check
  logic [15:0] divisor;
  logic [33:0] back_product;
  logic [33:0] remainder;
  logic above_one;
  logic above_two;

  assign divisor = {1'b1, s2_fraction};
  assign back_product = s2_estimate * divisor;
  assign remainder = 34'h1_0000_0000 - back_product;
  assign above_one = remainder >= {18'd0, divisor};
  assign above_two = remainder >= {17'd0, divisor, 1'b0};

  logic [17:0] s3_estimate;
  logic s3_above_one;
  logic s3_above_two;
  logic s3_unit;
  logic [7:0] s3_exponent;
  logic s3_sign;

  always_ff @(posedge clk) begin
    s3_estimate <= s2_estimate;
    s3_above_one <= above_one;
    s3_above_two <= above_two;
    s3_unit <= s2_fraction == 15'd0;
    s3_exponent <= s2_exponent;
    s3_sign <= s2_sign;
  end

  // Rounding and packing
  logic [17:0] quotient_up;
  logic [15:0] mantissa;
  logic [8:0] biased;
  logic [23:0] result;

  assign quotient_up = s3_estimate + {16'd0, s3_above_one} + {16'd0, s3_above_two} + 18'd1;
  assign mantissa = quotient_up[16:1];
  assign biased = s3_unit ? 9'd254 - {1'b0, s3_exponent} : 9'd253 - {1'b0, s3_exponent};

  always_comb begin
    if (s3_exponent == 8'd0) begin
      result = 24'h7FFFFF;
    end else if (biased[8] || biased == 9'd0) begin
      result = 24'd0;
    end else if (s3_unit) begin
      result = {s3_sign, biased[7:0], 15'd0};
    end else begin
      result = {s3_sign, biased[7:0], mantissa[14:0]};
    end
  end

  always_ff @(posedge clk) begin
    r <= result;
    out_pivot <= s3_sign || s3_exponent == 8'd0;
  end

  // Valid pipeline
  logic [STAGES-1:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid[STAGES-1];

endmodule
