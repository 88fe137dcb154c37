// The skid register with its data shown only while it is valid, as every consumer reads it.
module irc_skid_valid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [7:0]  in_data,
  input  logic        hold_next,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_data
);

  logic [7:0] data;

  irc_axis_skid #(
    .WIDTH (8)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .hold_next (hold_next),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (data)
  );

  assign out_data = out_valid ? data : 8'h00;

endmodule
