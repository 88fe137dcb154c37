// Scaling lane of the pivot unit, d = b * r for a complex b and a real r, each part one FP24
// product rounded once to nearest even. It gives exactly what the multiply-subtract cell gives for
// a = 0 and c = (-r, 0), flush and saturation included, with the cell's latency. The first stage
// multiplies the significands, the second carries the product on, and the last normalizes it by at
// most one place and rounds it. A fourth stage, where asked for, sits between the two.
module irc_fp24_scale #(
  parameter int STAGES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [47:0] b,
  input  logic [23:0] r,
  output logic        out_valid,
  output logic [47:0] d,
  output logic        out_sat
);

  logic [1:0] part_saturated;

  // Part 1 is the real part, part 0 the imaginary
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [23:0] x;

    assign x = b[24 * part +: 24];

    // Product, formed with the leading ones even for a zero operand
    logic nonzero;
    logic [31:0] product;
    logic [8:0] top;
    logic signed [10:0] base;
    logic sign;

    assign nonzero = (|x[22:15]) && (|r[22:15]);
    assign product = {1'b1, x[14:0]} * {1'b1, r[14:0]};
    assign top = nonzero ? {1'b0, x[22:15]} + {1'b0, r[22:15]} : 9'd0;
    assign base = $signed({2'b00, top}) - 11'sd124;
    assign sign = nonzero && (x[23] ^ r[23]);

    // Stage 1 registers
    logic [31:0] s1_product;
    logic s1_nonzero;
    logic s1_sign;
    logic signed [10:0] s1_base;

    always_ff @(posedge clk) begin
      s1_product <= product;
      s1_nonzero <= nonzero;
      s1_sign <= sign;
      s1_base <= base;
    end

    // Stage 2 registers
    logic [31:0] s2_product;
    logic s2_nonzero;
    logic s2_sign;
    logic signed [10:0] s2_base;

    always_ff @(posedge clk) begin
      s2_product <= s1_product;
      s2_nonzero <= s1_nonzero;
      s2_sign <= s1_sign;
      s2_base <= s1_base;
    end

    // Normalization: the product of two significands in [1, 2) lies in [1, 4)
    logic high;
    logic [15:0] significand;
    logic round_bit;
    logic sticky;
    logic signed [10:0] exponent_base;

    assign high = s2_product[31];
    assign significand = high ? s2_product[31:16] : s2_product[30:15];
    assign round_bit = high ? s2_product[15] : s2_product[14];
    assign sticky = high ? |s2_product[14:0] : |s2_product[13:0];
    assign exponent_base = s2_base - (high ? 11'sd2 : 11'sd3);

    // Optional register between normalization and rounding
    logic [15:0] normal_significand;
    logic normal_round_bit;
    logic normal_sticky;
    logic normal_nonzero;
    logic normal_sign;
    logic signed [10:0] normal_exponent;

    if (STAGES >= 4) begin : g_normalize_register
      always_ff @(posedge clk) begin
        normal_significand <= significand;
        normal_round_bit <= round_bit;
        normal_sticky <= sticky;
        normal_nonzero <= s2_nonzero;
        normal_sign <= s2_sign;
        normal_exponent <= exponent_base;
      end
    end else begin : g_normalize_direct
      assign normal_significand = significand;
      assign normal_round_bit = round_bit;
      assign normal_sticky = sticky;
      assign normal_nonzero = s2_nonzero;
      assign normal_sign = s2_sign;
      assign normal_exponent = exponent_base;
    end

    // Rounding to nearest even. A round-up from all ones carries into bit 16.
    logic increment;
    logic [16:0] rounded;
    logic carry;
    logic signed [10:0] exponent;

    assign increment = normal_round_bit && (normal_sticky || normal_significand[0]);
    assign rounded = {1'b0, normal_significand} + {16'd0, increment};
    assign carry = rounded[16];
    assign exponent = normal_exponent + $signed({10'd0, carry});

    // Saturation and flush
    logic [23:0] result;
    logic saturated;

    always_comb begin
      result = 24'd0;
      saturated = 1'b0;
      if (normal_nonzero) begin
        if (exponent > 11'sd255) begin
          result = {normal_sign, 23'h7FFFFF};
          saturated = 1'b1;
        end else if (exponent >= 11'sd1) begin
          result = {normal_sign, exponent[7:0], carry ? 15'd0 : rounded[14:0]};
        end
      end
    end

    always_ff @(posedge clk) begin
      d[24 * part +: 24] <= result;
      part_saturated[part] <= saturated;
    end
  end

  assign out_sat = |part_saturated;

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
