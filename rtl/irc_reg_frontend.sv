// Register port front end in the clk_reg domain.
// It captures the master's request, holds it for the clk domain and raises
// the crossing request, then raises reg_ack with the read data once the
// synchronized acknowledge is seen. A new crossing request starts only when the
// synchronized acknowledge is low, and not in the first cycles after a reset
// of this domain, so a request abandoned by that reset is first completed by
// the clk side.

module irc_reg_frontend (
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        cross_req,
  output logic        cross_write,
  output logic [7:0]  cross_addr,
  output logic [23:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata
);

  // The acknowledge synchronizer restarts from zero with this domain's reset,
  // and the clk side may still answer a request that the reset cut short.
  // We wait four cycles before trusting the acknowledge again.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  logic       ack_sync;
  logic       ack_q;
  logic [2:0] settle;
  logic       start;

  irc_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (clk_reg),
    .rst_n    (rst_reg_n),
    .async_in (cross_ack),
    .sync_out (ack_sync)
  );

  assign start = reg_req && !ack_q && !cross_req && !ack_sync && (settle == '0);

  // Handshake state
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      cross_req <= 1'b0;
      ack_q <= 1'b0;
      settle <= SETTLE_CYCLES;
    end else begin
      if (settle != '0) begin
        settle <= settle - 1'b1;
      end
      if (start) begin
        cross_req <= 1'b1;
      end else if (cross_req && ack_sync) begin
        cross_req <= 1'b0;
        ack_q <= 1'b1;
      end else if (ack_q && !reg_req) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Held request and read data
  always_ff @(posedge clk_reg) begin
    if (start) begin
      cross_write <= reg_write;
      cross_addr <= reg_addr;
      cross_wdata <= reg_wdata[23:0];
    end
    if (cross_req && ack_sync) begin
      reg_rdata <= cross_rdata;
    end
  end

  assign reg_ack = ack_q & rst_reg_n;

endmodule
