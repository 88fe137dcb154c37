// Channel path: one register along the strip that takes the channel rows of the four SRAMs in
// turn, so that every stack receives the same 16 rows, level 3's first of each group of four.
module irc_channel
  import irc_pkg::*;
(
  input  logic              clk,
  input  logic              product_on,
  input  logic [7:0]        product_time,
  input  logic [3:0][191:0] assembly,
  output logic [191:0]      beat
);

  logic [7:0] slot;

  assign slot = product_time - 8'd7;

  // Beat n comes from SRAM 3 - n mod 4
  always_ff @(posedge clk) begin
    if (product_on && product_time >= 8'd7 && slot < 8'd16) begin
      beat <= assembly[2'd3 - slot[1:0]];
    end
  end

endmodule
