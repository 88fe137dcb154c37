// Unit testbench of the reset synchronizer: both edges take effect on the second rising clock edge
`timescale 1ps / 1ps

module tb_irc_reset_sync;

  localparam int PERIOD = 1176;

  logic clk = 1'b0;
  logic rst_async_n = 1'b1;
  logic rst_sync_n;
  int   errors = 0;
  int   edges_since_change = 0;
  logic pin_seen = 1'b1;
  bit   checking = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  irc_reset_sync dut (.*);

  // Count rising edges since the pin last changed and check the output on each
  always @(posedge clk) begin
    #1;
    if (rst_async_n !== pin_seen) begin
      errors++;
      $display("ERROR %0t: pin changed within 1 ps of an edge", $time);
    end
    edges_since_change++;
    if (checking && edges_since_change >= 2 && rst_sync_n !== pin_seen) begin
      errors++;
      $display("ERROR %0t: output %b two edges after the pin went %b", $time, rst_sync_n, pin_seen);
    end
    if (checking && edges_since_change == 1 && rst_sync_n === pin_seen) begin
      errors++;
      $display("ERROR %0t: output followed the pin after one edge", $time);
    end
  end

  initial begin
    $display("tb_irc_reset_sync: seed %0d", $urandom);

    // Settle from a random start
    repeat (4) @(posedge clk);
    checking = 1'b1;

    for (int i = 0; i < 400; i++) begin
      // Change the pin at a random point of the cycle, never on an edge
      @(posedge clk);
      #($urandom_range(5, PERIOD - 5));
      rst_async_n = !rst_async_n;
      pin_seen = rst_async_n;
      edges_since_change = 0;
      repeat ($urandom_range(2, 6)) @(posedge clk);
    end

    if (errors == 0) $display("PASS tb_irc_reset_sync");
    else $display("FAIL tb_irc_reset_sync: %0d errors", errors);
    $finish;
  end

endmodule
