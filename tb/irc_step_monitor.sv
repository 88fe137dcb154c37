// Step time of the elimination, from one step header to the next at a tile's broadcast input.
// It is bound into the tile, so scripts/bench_cells.sh builds it with the bench and the sign-off
// bench, which may not look inside the design, leaves it out.
module irc_step_monitor
  import irc_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic [1:0]   pos_stack,
  input logic [1:0]   pos_level,
  input logic [191:0] bc_in_data,
  input logic         bc_in_valid
);

  localparam int STEP_LIMIT = 20;

  longint cycle = 0;
  longint header_cycle = 0;
  int     beats_left = 0;
  int     step = -1;
  int     worst = 0;
  bit     printed = 1'b0;

  always @(posedge clk) cycle++;

  // Headers are found as the tile finds them, as the first valid beat after a phase's last.
  // Level 0 of stack 0 stands for the array, since every stack runs the same timetable.
  always @(negedge clk) begin
    logic [1:0] phase;
    int cycles;
    if (pos_stack !== 2'd0 || pos_level !== 2'd0) begin
    end else if (rst_n !== 1'b1) begin
      beats_left = 0;
      step = -1;
    end else if (bc_in_valid === 1'b1) begin
      if (beats_left > 0) begin
        beats_left--;
      end else begin
        phase = bc_in_data[49:48];

        // close the running step
        if (step >= 0 && (phase == 2'd1 || phase == 2'd2)) begin
          cycles = int'(cycle - header_cycle);
          if (cycles > worst) worst = cycles;
          if (!printed) $display("STEP %0d: %0d cycles", step, cycles);
          if (MS_CELLS == 2 && cycles > STEP_LIMIT) begin
            $display("BENCH FAIL step %0d took %0d cycles from header to header, over %0d, at cycle %0d",
                     step, cycles, STEP_LIMIT, cycle);
            $error("step time over %0d cycles", STEP_LIMIT);
            $finish;
          end
          if (step == 15) printed = 1'b1;
        end

        step = -1;
        case (phase)
          2'd1: begin
            beats_left = 9;
            step = int'(bc_in_data[55:52]);
            header_cycle = cycle;
          end
          2'd3: begin
            $display("BENCH FAIL header with phase 3 at cycle %0d", cycle);
            $error("unknown phase on the broadcast bus");
            $finish;
          end
          default: beats_left = 16;
        endcase
      end
    end
  end

  final begin
    if (pos_stack == 2'd0 && pos_level == 2'd0) begin
      if (worst == 0) $display("BENCH FAIL no elimination step was seen on the broadcast bus");
      $display("FIGURE step_cycles_max %0d", worst);
    end
  end

endmodule

bind irc_tile irc_step_monitor step_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .pos_stack   (pos_stack),
  .pos_level   (pos_level),
  .bc_in_data  (bc_in_data),
  .bc_in_valid (bc_in_valid)
);
