// Unit testbench of the two-flop synchronizer: two-edge latency, reset to zero
`timescale 1ps / 1ps

module tb_irc_sync;

  localparam int PERIOD = 1000;
  localparam int WIDTH = 3;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [WIDTH-1:0] async_in = '0;
  logic [WIDTH-1:0] sync_out;
  logic [WIDTH-1:0] history [3];
  int               errors = 0;
  int               resets = 0;

  always #(PERIOD / 2) clk = ~clk;

  irc_sync #(.WIDTH (WIDTH)) dut (.*);

  // Reference: the input as sampled two edges ago, cleared by reset
  always @(posedge clk) begin
    if (!rst_n) begin
      history[0] <= '0;
      history[1] <= '0;
    end else begin
      history[0] <= async_in;
      history[1] <= history[0];
    end
  end

  always @(negedge clk) begin
    if (resets > 0 && sync_out !== history[1]) begin
      errors++;
      $display("ERROR %0t: output %b, expected %b", $time, sync_out, history[1]);
    end
  end

  initial begin
    $display("tb_irc_sync: seed %0d", $urandom);
    repeat (3) @(posedge clk);
    #100 rst_n = 1'b1;
    resets = 1;
    for (int i = 0; i < 2000; i++) begin
      @(posedge clk);
      #($urandom_range(10, PERIOD - 10));
      async_in = WIDTH'($urandom);
      if ($urandom_range(0, 99) == 0) begin
        rst_n = 1'b0;
        repeat ($urandom_range(1, 3)) @(posedge clk);
        #100 rst_n = 1'b1;
      end
    end
    if (errors == 0) $display("PASS tb_irc_sync");
    else $display("FAIL tb_irc_sync: %0d errors", errors);
    $finish;
  end

endmodule
