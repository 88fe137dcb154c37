// The scaling lane of the pivot unit at the stage count of the release.
module irc_scale_lane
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

  irc_fp24_scale #(
    .STAGES (MSUB_STAGES)
  ) u_lane (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .b         (b),
    .r         (r),
    .out_valid (out_valid),
    .d         (d),
    .out_sat   (out_sat)
  );

endmodule
