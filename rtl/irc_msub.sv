// Complex multiply-subtract cell, d = a - b*c, each part summed exactly and rounded once.
module irc_msub #(
  parameter int STAGES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [47:0] a,
  input  logic [47:0] b,
  input  logic [47:0] c,
  output logic        out_valid,
  output logic [47:0] d,
  output logic        out_sat
);

  logic real_saturated;
  logic imag_saturated;

  // Re(d) = Re(a) - Re(b)Re(c) + Im(b)Im(c)
  irc_fp24_msub_part #(
    .STAGES(STAGES)
  ) u_real (
    .clk(clk),
    .a(a[47:24]),
    .x1(b[47:24]),
    .y1(c[47:24]),
    .negate1(1'b1),
    .x2(b[23:0]),
    .y2(c[23:0]),
    .negate2(1'b0),
    .d(d[47:24]),
    .sat(real_saturated)
  );

  // Im(d) = Im(a) - Re(b)Im(c) - Im(b)Re(c)
  irc_fp24_msub_part #(
    .STAGES(STAGES)
  ) u_imag (
    .clk(clk),
    .a(a[23:0]),
    .x1(b[47:24]),
    .y1(c[23:0]),
    .negate1(1'b1),
    .x2(b[23:0]),
    .y2(c[47:24]),
    .negate2(1'b1),
    .d(d[23:0]),
    .sat(imag_saturated)
  );

  assign out_sat = real_saturated | imag_saturated;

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
