// A scaling lane of release 1.2, the multiply-subtract cell with a = 0 and c = (-r, 0).
module irc_scale_release
  import irc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [47:0] b,
  input  logic [23:0] r,
  output logic        out_valid,
  output logic [47:0] d,
  output logic        out_sat
);

  irc_msub #(
    .STAGES (MSUB_STAGES)
  ) u_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .a         (48'h0),
    .b         (b),
    .c         ({~r[23], r[22:0], 24'h000000}),
    .out_valid (out_valid),
    .d         (d),
    .out_sat   (out_sat)
  );

endmodule
