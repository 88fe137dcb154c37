// The pivot unit of release 1.2 and the current one side by side on the same random inputs.
module tb_pivot_release;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [3:0] pivot_strobe;
  logic [3:0][23:0] pivot_value;
  logic [3:0][1:0] row_write;
  logic [3:0][1:0][3:0] row_index;
  logic [3:0][1:0][47:0] row_value;
  logic snoop_valid;
  logic [3:0] snoop_index;
  logic [191:0] snoop_data;
  logic lane_load;
  logic [3:0] lane_step;
  logic [1:0] lane_rank;
  logic lane_second;
  logic header_sample;
  logic flags_clear;

  // Outputs of both units, release first
  logic [1:0][23:0] reciprocal;
  logic [1:0] scaled_valid;
  logic [1:0][191:0] scaled_beat;
  logic [1:0] pivot_flag;
  logic [1:0] sat_flag;

  irc_pivot_release u_release (
    .clk           (clk),
    .rst_n         (rst_n),
    .pivot_strobe  (pivot_strobe),
    .pivot_value   (pivot_value),
    .row_write     (row_write),
    .row_index     (row_index),
    .row_value     (row_value),
    .snoop_valid   (snoop_valid),
    .snoop_index   (snoop_index),
    .snoop_data    (snoop_data),
    .lane_load     (lane_load),
    .lane_step     (lane_step),
    .lane_rank     (lane_rank),
    .lane_second   (lane_second),
    .header_sample (header_sample),
    .flags_clear   (flags_clear),
    .reciprocal    (reciprocal[0]),
    .scaled_valid  (scaled_valid[0]),
    .scaled_beat   (scaled_beat[0]),
    .pivot_flag    (pivot_flag[0]),
    .sat_flag      (sat_flag[0])
  );

  irc_pivot u_current (
    .clk           (clk),
    .rst_n         (rst_n),
    .pivot_strobe  (pivot_strobe),
    .pivot_value   (pivot_value),
    .row_write     (row_write),
    .row_index     (row_index),
    .row_value     (row_value),
    .snoop_valid   (snoop_valid),
    .snoop_index   (snoop_index),
    .snoop_data    (snoop_data),
    .lane_load     (lane_load),
    .lane_step     (lane_step),
    .lane_rank     (lane_rank),
    .lane_second   (lane_second),
    .header_sample (header_sample),
    .flags_clear   (flags_clear),
    .reciprocal    (reciprocal[1]),
    .scaled_valid  (scaled_valid[1]),
    .scaled_beat   (scaled_beat[1]),
    .pivot_flag    (pivot_flag[1]),
    .sat_flag      (sat_flag[1])
  );

  always #5 clk = ~clk;

  // Operands: a third of them with an exponent at an end of the range, so that products flush
  // and saturate, and some zeros with fractions
  function automatic logic [23:0] operand();
    logic [7:0] exponent;
    case ($urandom_range(9))
      0: exponent = 8'd0;
      1, 2: exponent = 8'($urandom_range(1, 24));
      3, 4: exponent = 8'($urandom_range(231, 255));
      default: exponent = 8'($urandom);
    endcase
    return {1'($urandom), exponent, 15'($urandom)};
  endfunction

  function automatic logic [47:0] complex_operand();
    return {operand(), operand()};
  endfunction

  task automatic drive();
    pivot_strobe = '0;
    if ($urandom_range(7) == 0) begin
      pivot_strobe[$urandom_range(3)] = 1'b1;
    end
    for (int s = 0; s < 4; s++) begin
      pivot_value[s] = operand();
      for (int m = 0; m < 2; m++) begin
        row_write[s][m] = ($urandom_range(3) == 0);
        row_index[s][m] = 4'($urandom);
        row_value[s][m] = complex_operand();
      end
    end
    snoop_valid = ($urandom_range(15) == 0);
    snoop_index = 4'($urandom_range(3) * 4);
    for (int q = 0; q < 4; q++) begin
      snoop_data[48 * q +: 48] = complex_operand();
    end
    lane_load = ($urandom_range(1) == 0);
    lane_step = 4'($urandom);
    lane_rank = 2'($urandom);
    lane_second = 1'($urandom);
    header_sample = ($urandom_range(3) == 0);
    flags_clear = ($urandom_range(63) == 0);
  endtask

  int cycles;
  int beats = 0;
  int saturated = 0;
  int flushed = 0;
  int failed = 0;

  // Both units from the same start: every row and the pivot written before the comparison
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200000;
    end
    drive();
    repeat (4) @(posedge clk);
    for (int j = 0; j < 4; j++) begin
      @(negedge clk);
      drive();
      snoop_valid = 1'b1;
      snoop_index = 4'(4 * j);
    end
    @(negedge clk);
    rst_n = 1'b1;

    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if ({reciprocal[0], scaled_valid[0], scaled_beat[0], pivot_flag[0], sat_flag[0]}
          !== {reciprocal[1], scaled_valid[1], scaled_beat[1], pivot_flag[1], sat_flag[1]}) begin
        failed++;
        if (failed <= 10) begin
          $display("MISMATCH cycle %0d: release %h %b %h %b %b, current %h %b %h %b %b", i,
                   reciprocal[0], scaled_valid[0], scaled_beat[0], pivot_flag[0], sat_flag[0],
                   reciprocal[1], scaled_valid[1], scaled_beat[1], pivot_flag[1], sat_flag[1]);
        end
      end
      // One half of a scaled beat is always zero, so only the other half counts
      if (scaled_valid[0]) begin
        beats++;
        flushed -= 4;
        for (int q = 0; q < 8; q++) begin
          if (scaled_beat[0][24 * q +: 24] == 24'd0) begin
            flushed++;
          end
          if (scaled_beat[0][24 * q +: 23] == 23'h7FFFFF) begin
            saturated++;
          end
        end
      end
      drive();
    end

    $display("%0d cycles, %0d scaled beats, %0d zero parts, %0d saturated parts", cycles, beats, flushed, saturated);
    if (failed != 0) begin
      $fatal(1, "FAIL pivot unit against release: %0d of %0d cycles differ", failed, cycles);
    end
    if (beats == 0 || saturated == 0 || flushed == 0) begin
      $fatal(1, "FAIL pivot unit against release: stimulus reached no scaled beat, saturation or zero");
    end
    $display("PASS pivot unit against release: %0d cycles", cycles);
    $finish;
  end

endmodule
