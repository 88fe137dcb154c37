// Clk side of the register request crossing.
// The request is synchronized by two flops, and the held address, data and
// write bit are used only in the cycle the synchronized request is first seen.
// The read data is registered then and the acknowledge follows a cycle later,
// so the data is stable before the acknowledge can be seen in clk_reg.

module irc_reg_crossing (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cross_req,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,

  output logic        access,
  input  logic        write,
  input  logic [31:0] read_data
);

  logic req_sync;
  logic accessed;

  irc_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (cross_req),
    .sync_out (req_sync)
  );

  assign access = rst_n && req_sync && !accessed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accessed <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      if (access) begin
        accessed <= 1'b1;
      end else if (accessed && !req_sync) begin
        accessed <= 1'b0;
        cross_ack <= 1'b0;
      end else if (accessed) begin
        cross_ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      cross_rdata <= write ? '0 : read_data;
    end
  end

endmodule
