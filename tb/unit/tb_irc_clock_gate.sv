// Unit testbench of the clock gate wrapper with the kit's cell model
`timescale 1ps / 1ps

module tb_irc_clock_gate;

  localparam int PERIOD = 1176;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic latched = 1'b0;
  int   errors = 0;
  int   pulses = 0;
  int   blocked = 0;

  always #(PERIOD / 2) clk = ~clk;

  irc_clock_gate dut (.*);

  // Reference: the enable passes while the clock is low and is held while it is high
  always @(clk or enable or test_enable) begin
    if (!clk) latched = enable | test_enable;
  end

  // Change the enables at random times, in either phase of the clock but
  // clear of its edges
  initial begin
    forever begin
      repeat ($urandom_range(1, 6)) @(clk);
      #($urandom_range(30, PERIOD / 2 - 30));
      if ($urandom_range(0, 3) == 0) test_enable = !test_enable;
      else enable = !enable;
    end
  end

  // Compare a little after every change of any input
  always @(clk or enable or test_enable) begin
    #20;
    if (gated_clk !== (clk & latched)) begin
      errors++;
      if (errors < 10) $display("ERROR %0t: gated clock %b, expected %b", $time, gated_clk, clk & latched);
    end
  end

  always @(posedge gated_clk) pulses++;

  always @(posedge clk) begin
    #20;
    if (!latched) blocked++;
  end

  initial begin
    $display("tb_irc_clock_gate: seed %0d", $urandom);
    repeat (5000) @(posedge clk);
    $display("coverage: %0d gated pulses, %0d blocked edges", pulses, blocked);
    if (pulses < 100 || blocked < 100) begin
      errors++;
      $display("ERROR: the gate was not seen both open and closed");
    end
    if (errors == 0) $display("PASS tb_irc_clock_gate");
    else $display("FAIL tb_irc_clock_gate: %0d errors", errors);
    $finish;
  end

endmodule
