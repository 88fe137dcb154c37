// Unit testbench of STATUS bit 7 (channel framing, sticky) in the register file
`timescale 1ns / 1ps

module tb_status_channel_framing;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_DIAG_LOAD = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_DONE_COUNT = 8'h04;
  localparam logic [7:0] ADDR_LAST_CYCLES = 8'h05;
  localparam logic [31:0] ID_VALUE = 32'h4952_4301;

  localparam logic [3:0] FLAG_PIVOT = 4'b0001;
  localparam logic [3:0] FLAG_SATURATION = 4'b0010;
  localparam logic [3:0] FLAG_COV_FRAMING = 4'b0100;
  localparam logic [3:0] FLAG_CHAN_FRAMING = 4'b1000;

  localparam int RANDOM_CYCLES = 4000;
  localparam int DONE_RUN = 70000;
  localparam int LONG_RUN = 1 << 19;
  localparam int SHOWN_MISSES = 8;

  real period_ns = 1.176;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        access = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  addr = '0;
  logic [23:0] wdata = '0;
  logic [31:0] read_data;
  logic        ctrl_enable;
  logic [23:0] diag_load;
  logic        stat_busy = 1'b0;
  logic [1:0]  stat_sets = '0;
  logic        evt_done = 1'b0;
  logic [3:0]  evt_flags = '0;

  int checks = 0;
  int misses = 0;
  int random_misses = 0;

  irc_reg_file dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .access      (access),
    .write       (write),
    .addr        (addr),
    .wdata       (wdata),
    .read_data   (read_data),
    .ctrl_enable (ctrl_enable),
    .diag_load   (diag_load),
    .stat_busy   (stat_busy),
    .stat_sets   (stat_sets),
    .evt_done    (evt_done),
    .evt_flags   (evt_flags)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(($test$plusargs("test=counters") ? 4.0 * LONG_RUN : 400000.0) * period_ns);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "tb_status_channel_framing: watchdog");
  end

  // Reference register file
  logic        model_enable;
  logic [23:0] model_diag_load;
  logic [7:4]  model_sticky;
  logic [31:0] model_done_count;
  logic [31:0] model_last_cycles;
  logic [31:0] model_cycles_since;
  logic        model_status_write;

  assign model_status_write = access && write && (addr == ADDR_STATUS);

  always @(posedge clk) begin
    if (!rst_n) begin
      model_enable <= 1'b0;
      model_diag_load <= '0;
      model_sticky <= '0;
      model_done_count <= '0;
      model_last_cycles <= '0;
      model_cycles_since <= '0;
    end else begin
      if (access && write && addr == ADDR_CTRL) model_enable <= wdata[0];
      if (access && write && addr == ADDR_DIAG_LOAD) model_diag_load <= wdata;
      model_sticky[4] <= (model_sticky[4] && !(model_status_write && wdata[4])) || (evt_done && evt_flags[0]);
      model_sticky[5] <= (model_sticky[5] && !(model_status_write && wdata[5])) || (evt_done && evt_flags[1]);
      model_sticky[6] <= (model_sticky[6] && !(model_status_write && wdata[6])) || (evt_done && (evt_flags[2] || evt_flags[3]));
      model_sticky[7] <= (model_sticky[7] && !(model_status_write && wdata[7])) || (evt_done && evt_flags[3]);
      if (evt_done) begin
        model_done_count <= model_done_count + 1;
        model_last_cycles <= model_cycles_since;
        model_cycles_since <= 32'd1;
      end else begin
        model_cycles_since <= model_cycles_since + 1;
      end
    end
  end

  function automatic logic [31:0] model_read(logic [7:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_CTRL: return {31'd0, model_enable};
      ADDR_DIAG_LOAD: return {8'd0, model_diag_load};
      ADDR_STATUS: return {24'd0, model_sticky, 1'b0, stat_sets, stat_busy};
      ADDR_DONE_COUNT: return model_done_count;
      ADDR_LAST_CYCLES: return model_last_cycles;
      default: return 32'd0;
    endcase
  endfunction

  task automatic check(logic [31:0] seen, logic [31:0] expected, string what);
    checks++;
    if (seen !== expected) begin
      misses++;
      $display("MISS %s: read 0x%08h, expected 0x%08h", what, seen, expected);
      $error("tb_status_channel_framing: %s", what);
    end
  endtask

  // One clk cycle: inputs change at the falling edge and the register file takes them at the
  // rising one. Every access lasts exactly one cycle, as the crossing gives it.
  task automatic cycle(logic do_access, logic do_write, logic [7:0] address, logic [23:0] data,
                       logic done, logic [3:0] flags);
    @(negedge clk);
    access = do_access;
    write = do_write;
    addr = address;
    wdata = data;
    evt_done = done;
    evt_flags = flags;
    @(posedge clk);
  endtask

  task automatic idle(int count = 1);
    repeat (count) cycle(1'b0, 1'b0, ADDR_STATUS, '0, 1'b0, '0);
  endtask

  task automatic write_status(logic [23:0] data);
    cycle(1'b1, 1'b1, ADDR_STATUS, data, 1'b0, '0);
  endtask

  task automatic matrix_done(logic [3:0] flags);
    cycle(1'b0, 1'b0, ADDR_STATUS, '0, 1'b1, flags);
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] expected, string what);
    @(negedge clk);
    access = 1'b1;
    write = 1'b0;
    addr = address;
    evt_done = 1'b0;
    evt_flags = '0;
    #(period_ns / 4.0);
    check(read_data, expected, what);
    @(posedge clk);
  endtask

  task automatic expect_model(logic [7:0] address, string what);
    @(negedge clk);
    access = 1'b1;
    write = 1'b0;
    addr = address;
    evt_done = 1'b0;
    evt_flags = '0;
    #(period_ns / 4.0);
    check(read_data, model_read(address), what);
    @(posedge clk);
  endtask

  task automatic expect_status(logic [31:0] expected, string what);
    expect_read(ADDR_STATUS, expected, what);
  endtask

  task automatic reset(int count);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (count) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic clear_all();
    write_status(24'hF0);
    expect_status(32'h0, "STATUS cleared before the next case");
  endtask

  // Directed cases
  task automatic directed();
    reset(4);
    expect_status(32'h0, "STATUS after rst_n");

    // Each stream's framing flag
    matrix_done(FLAG_CHAN_FRAMING);
    expect_status(32'hC0, "bits 7 and 6 after a channel framing error");
    clear_all();

    matrix_done(FLAG_COV_FRAMING);
    expect_status(32'h40, "bit 6 alone after a covariance framing error");
    clear_all();

    matrix_done(FLAG_COV_FRAMING | FLAG_CHAN_FRAMING);
    expect_status(32'hC0, "bits 7 and 6 after framing errors on both streams");
    clear_all();

    matrix_done(FLAG_PIVOT | FLAG_SATURATION);
    expect_status(32'h30, "bits 5 and 4 alone after pivot and saturation flags");
    clear_all();

    // A flag without the SINR beat sets nothing
    cycle(1'b0, 1'b0, ADDR_STATUS, '0, 1'b0, FLAG_CHAN_FRAMING);
    expect_status(32'h0, "STATUS after a channel flag without the SINR beat");

    // Write 1 to clear, bit by bit
    matrix_done(FLAG_CHAN_FRAMING);
    write_status(24'h40);
    expect_status(32'h80, "bit 7 after a write of 1 to bit 6 alone");
    write_status(24'h00);
    expect_status(32'h80, "bit 7 after a write of 0 to STATUS");
    write_status(24'hFFFF7F);
    expect_status(32'h80, "bit 7 after a write of 1 to every other bit");
    cycle(1'b1, 1'b1, ADDR_CTRL, 24'h80, 1'b0, '0);
    expect_status(32'h80, "bit 7 after a write of 0x80 to CTRL");
    cycle(1'b0, 1'b1, ADDR_STATUS, 24'h80, 1'b0, '0);
    expect_status(32'h80, "bit 7 with write high and no access");
    cycle(1'b1, 1'b0, ADDR_STATUS, 24'h80, 1'b0, '0);
    expect_status(32'h80, "bit 7 after a read of STATUS with data 0x80");
    write_status(24'h80);
    expect_status(32'h00, "bit 7 after a write of 1 to it");
    matrix_done(FLAG_CHAN_FRAMING);
    write_status(24'hC0);
    expect_status(32'h00, "bits 7 and 6 after a write of 0xC0");

    // A flag in the same cycle as the write of 1 stays set
    matrix_done(FLAG_CHAN_FRAMING);
    cycle(1'b1, 1'b1, ADDR_STATUS, 24'h80, 1'b1, FLAG_CHAN_FRAMING);
    expect_status(32'hC0, "bit 7 with a channel flag in the cycle of its write of 1");
    cycle(1'b1, 1'b1, ADDR_STATUS, 24'hC0, 1'b1, FLAG_CHAN_FRAMING);
    expect_status(32'hC0, "bits 7 and 6 with a channel flag in the cycle of a write of 0xC0");
    cycle(1'b1, 1'b1, ADDR_STATUS, 24'hC0, 1'b1, FLAG_COV_FRAMING);
    expect_status(32'h40, "bit 7 cleared, bit 6 kept, with a covariance flag in the cycle of a write of 0xC0");
    clear_all();
    cycle(1'b1, 1'b1, ADDR_STATUS, 24'h80, 1'b1, FLAG_CHAN_FRAMING);
    expect_status(32'hC0, "bit 7 set from clear by a channel flag in the cycle of a write of 1");
    clear_all();

    // Matrices in flight
    matrix_done(FLAG_CHAN_FRAMING);
    @(negedge clk);
    stat_busy = 1'b1;
    stat_sets = 2'd2;
    expect_status(32'hC5, "STATUS with bit 7 set and two matrices in flight");
    stat_sets = 2'd1;
    write_status(24'h80);
    expect_status(32'h43, "STATUS after clearing bit 7 with a matrix in flight");
    matrix_done(FLAG_CHAN_FRAMING);
    expect_status(32'hC3, "STATUS after the next channel framing error with a matrix in flight");
    @(negedge clk);
    stat_busy = 1'b0;
    stat_sets = 2'd0;
    expect_status(32'hC0, "STATUS once no matrix is in flight");
    expect_read(ADDR_DONE_COUNT, 32'd14, "DONE_COUNT after the directed matrices");

    // Writes to the addresses one bit away from each register's
    for (int k = 0; k < 8; k++) begin
      for (int base = 1; base <= 3; base++) begin
        logic [7:0] alias_addr;
        alias_addr = 8'(base) ^ (8'd1 << k);
        matrix_done(4'hF);
        cycle(1'b1, 1'b1, alias_addr, 24'hFFFFFF, 1'b0, '0);
        expect_model(ADDR_STATUS, $sformatf("STATUS after a write to 0x%02h", alias_addr));
        expect_model(ADDR_CTRL, $sformatf("CTRL after a write to 0x%02h", alias_addr));
        expect_model(ADDR_DIAG_LOAD, $sformatf("DIAG_LOAD after a write to 0x%02h", alias_addr));
        expect_model(alias_addr, $sformatf("read of 0x%02h", alias_addr));
      end
    end

    // rst_n clears bit 7, and a flag during reset sets nothing
    reset(2);
    expect_status(32'h0, "STATUS after rst_n with bits 7 and 6 set");
    matrix_done(FLAG_CHAN_FRAMING);
    @(negedge clk);
    rst_n = 1'b0;
    evt_done = 1'b1;
    evt_flags = FLAG_CHAN_FRAMING;
    @(posedge clk);
    @(negedge clk);
    evt_done = 1'b0;
    evt_flags = '0;
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    expect_status(32'h0, "STATUS after rst_n with a channel flag during it");
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    evt_done = 1'b1;
    evt_flags = FLAG_CHAN_FRAMING;
    @(posedge clk);
    expect_status(32'hC0, "bit 7 from a channel flag in the first cycle after rst_n");
  endtask

  // Random traffic against the reference register file
  // random_cycle(done_odds, resets): one cycle of random accesses, with the SINR beat in one cycle of
  // done_odds (never for 0), and with rst_n at random when resets is set
  task automatic random_cycle(int done_odds, bit resets);
    logic [31:0] expected;
    @(negedge clk);
    rst_n = resets ? ($urandom_range(0, 599) != 0) : 1'b1;
    access = ($urandom_range(0, 2) == 0);
    write = 1'($urandom_range(0, 1));
    addr = ($urandom_range(0, 7) == 0) ? 8'($urandom()) : 8'($urandom_range(0, 5));
    wdata = 24'($urandom());
    evt_done = (done_odds > 0) && ($urandom_range(1, done_odds) == 1);
    evt_flags = 4'($urandom());
    stat_busy = 1'($urandom_range(0, 1));
    stat_sets = 2'($urandom_range(0, 2));
    #(period_ns / 4.0);
    checks++;
    expected = model_read(addr);
    if (read_data !== expected || ctrl_enable !== model_enable || diag_load !== model_diag_load) begin
      misses++;
      random_misses++;
      if (random_misses <= SHOWN_MISSES) begin
        $display("MISS random cycle at %0t: address 0x%02h read 0x%08h, expected 0x%08h; enable %b, expected %b; loading 0x%06h, expected 0x%06h",
                 $time, addr, read_data, expected, ctrl_enable, model_enable, diag_load, model_diag_load);
      end
      $error("tb_status_channel_framing: random cycle");
    end
  endtask

  task automatic random_traffic();
    reset(2);
    repeat (RANDOM_CYCLES) random_cycle(6, 1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    access = 1'b0;
    evt_done = 1'b0;
  endtask

  // Long runs for the upper bits of the counters: a SINR beat in every cycle takes DONE_COUNT
  // past bit 16, and gaps of 2^k cycles take LAST_CYCLES through bit 12.
  task automatic counter_runs();
    reset(2);
    repeat (DONE_RUN) random_cycle(1, 1'b0);
    expect_model(ADDR_DONE_COUNT, "DONE_COUNT after a SINR beat in every cycle");
    for (int k = 0; k <= 12; k++) begin
      repeat ((1 << k) + $urandom_range(0, 3)) random_cycle(0, 1'b0);
      random_cycle(1, 1'b0);
      expect_model(ADDR_LAST_CYCLES, $sformatf("LAST_CYCLES after a gap of about 2^%0d cycles", k));
      idle(2);
      expect_model(ADDR_LAST_CYCLES, $sformatf("LAST_CYCLES held after a gap of about 2^%0d cycles", k));
    end
  endtask

  // The counters' upper bits, in a run of its own (+test=counters) because it takes 3 * 2^19 cycles:
  // 2^19 SINR beats in a row, then a gap that leaves bits 19 to 0 of LAST_CYCLES all set. The
  // mutant check stops a run at 39 s, and a longer run would pass a surviving mutant as hung.
  task automatic counter_long();
    reset(2);
    @(negedge clk);
    access = 1'b0;
    evt_done = 1'b1;
    evt_flags = '0;
    repeat (LONG_RUN) @(posedge clk);
    expect_read(ADDR_DONE_COUNT, LONG_RUN, "DONE_COUNT after 2^19 SINR beats in a row");
    repeat (2 * LONG_RUN - 3) @(posedge clk);
    matrix_done('0);
    expect_read(ADDR_LAST_CYCLES, 2 * LONG_RUN - 1, "LAST_CYCLES after a gap of 2^20 - 1 cycles");
    idle(2);
    expect_read(ADDR_LAST_CYCLES, 2 * LONG_RUN - 1, "LAST_CYCLES held three cycles after the gap");
    expect_read(ADDR_DONE_COUNT, LONG_RUN + 1, "DONE_COUNT after the gap");
  endtask

  initial begin
    if ($test$plusargs("test=counters")) begin
      counter_long();
    end else begin
      directed();
      random_traffic();
      counter_runs();
    end
    if (misses == 0) begin
      $display("PASS tb_status_channel_framing: %0d checks", checks);
      $display("BENCH PASS");
    end else begin
      $display("FAIL tb_status_channel_framing: %0d of %0d checks missed (%0d in random traffic)", misses, checks, random_misses);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
