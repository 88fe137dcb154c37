// Reset synchronizer, two flops

module irc_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage_first;
  logic stage_second;

  // The scan flops of the kit have no asynchronous reset, so the reset pin is
  // sampled like any other asynchronous input and both edges take two cycles.
  always_ff @(posedge clk) begin
    stage_first <= rst_async_n;
    stage_second <= stage_first;
  end

  assign rst_sync_n = stage_second;

endmodule
