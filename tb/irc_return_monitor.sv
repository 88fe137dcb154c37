// Return bus rule at every tile's rt_out: data only with valid, as the OR of the bus needs.
// It is bound into the tile, so scripts/bench_cells.sh builds it with the bench and the sign-off
// bench, which may not look inside the design, leaves it out.
module irc_return_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  pos_stack,
  input logic [1:0]  pos_level,
  input logic        rt_out_valid,
  input logic [95:0] rt_out_data
);

  // The tile registers its reset, and its return port register takes the pipeline's last value
  // once more in the cycle after that, so the rule holds from the third edge of a reset on.
  localparam int RESET_ENTRY_CYCLES = 3;

  int  reset_cycles = RESET_ENTRY_CYCLES;
  bit  started = 1'b0;
  longint cycle = 0;
  longint checked = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      reset_cycles++;
      started = 1'b1;
    end else begin
      reset_cycles = 0;
    end
  end

  always @(negedge clk) begin
    if (started && (rst_n === 1'b1 || reset_cycles >= RESET_ENTRY_CYCLES)) begin
      checked++;
      if (rt_out_valid !== 1'b1 && rt_out_data !== '0) begin
        $display("BENCH FAIL tile at stack %0d, level %0d drives rt_out_data %h without rt_out_valid at cycle %0d%s",
                 pos_stack, pos_level, rt_out_data, cycle, (rst_n === 1'b1) ? "" : ", in reset");
        $error("return data without valid");
        $finish;
      end
    end
  end

  final begin
    if (pos_stack == 2'd0 && pos_level == 2'd0) begin
      $display("FIGURE return_rule_cycles %0d", checked);
      if (checked == 0) $display("BENCH FAIL the return bus rule was never checked");
    end
  end

endmodule

bind irc_tile irc_return_monitor return_monitor (
  .clk          (clk),
  .rst_n        (rst_n),
  .pos_stack    (pos_stack),
  .pos_level    (pos_level),
  .rt_out_valid (rt_out_valid),
  .rt_out_data  (rt_out_data)
);
