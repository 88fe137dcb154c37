// Top-level testbench of STATUS bits 7 and 6 with framing errors on either stream
`timescale 1ns / 1ps

module biela_irc_framing_tb;

  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_DONE_COUNT = 8'h04;
  localparam logic [31:0] FRAMING_MASK = 32'h0000_00C0;
  localparam logic [23:0] FP24_ONE = 24'h3F8000;
  localparam int COV_BEATS = 64;
  localparam int CHAN_BEATS = 16;
  localparam int WGT_BEATS = 17;

  real clk_period_ns = 1.176;
  real reg_period_ns = 5.0;

  logic         clk = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         cov_tvalid = 1'b0;
  logic         cov_tready;
  logic [191:0] cov_tdata = '0;
  logic         cov_tlast = 1'b0;
  logic         chan_tvalid = 1'b0;
  logic         chan_tready;
  logic [191:0] chan_tdata = '0;
  logic         chan_tlast = 1'b0;
  logic         wgt_tvalid;
  logic         wgt_tready = 1'b1;
  logic [191:0] wgt_tdata;
  logic         wgt_tlast;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  int checks = 0;
  int misses = 0;
  int packets_out = 0;
  int beats_out = 0;
  logic [3:0] last_flags = '0;

  biela_irc dut (
    .clk         (clk),
    .clk_reg     (clk_reg),
    .rst_n       (rst_n),
    .rst_reg_n   (rst_reg_n),
    .cov_tvalid  (cov_tvalid),
    .cov_tready  (cov_tready),
    .cov_tdata   (cov_tdata),
    .cov_tlast   (cov_tlast),
    .chan_tvalid (chan_tvalid),
    .chan_tready (chan_tready),
    .chan_tdata  (chan_tdata),
    .chan_tlast  (chan_tlast),
    .wgt_tvalid  (wgt_tvalid),
    .wgt_tready  (wgt_tready),
    .wgt_tdata   (wgt_tdata),
    .wgt_tlast   (wgt_tlast),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(reg_period_ns / 3.0);
    forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
  end

  initial begin
    #200000.0;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "biela_irc_framing_tb: watchdog");
  end

  task automatic check(logic [31:0] seen, logic [31:0] expected, string what);
    checks++;
    if (seen !== expected) begin
      misses++;
      $display("MISS %s: 0x%08h, expected 0x%08h", what, seen, expected);
      $error("biela_irc_framing_tb: %s", what);
    end
  endtask

  // Weights sink: every packet's flags, from the imaginary part of element 0 of its SINR beat
  always @(negedge clk) begin
    if (rst_n && wgt_tvalid && wgt_tready) begin
      beats_out++;
      if (wgt_tlast) begin
        checks++;
        if (beats_out != WGT_BEATS) begin
          misses++;
          $display("MISS weight packet %0d: %0d beats", packets_out, beats_out);
          $error("biela_irc_framing_tb: weight packet length");
        end
        last_flags = wgt_tdata[3:0];
        packets_out++;
        beats_out = 0;
      end
    end
  end

  // Register port
  task automatic reg_access(input logic do_write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_value);
    @(negedge clk_reg);
    reg_write = do_write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    do @(negedge clk_reg); while (!reg_ack);
    read_value = reg_rdata;
    reg_req = 1'b0;
    do @(negedge clk_reg); while (reg_ack);
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic expect_framing(logic [31:0] expected, string what);
    logic [31:0] value;
    reg_access(1'b0, ADDR_STATUS, '0, value);
    check(value & FRAMING_MASK, expected, what);
  endtask

  // Streams. tready is registered, so its value at the falling edge is the one the rising edge takes.
  function automatic logic [191:0] cov_beat(int beat);
    logic [191:0] data = '0;
    for (int e = 0; e < 4; e++) begin
      if (beat / 4 == 4 * (beat % 4) + e) data[48 * e + 24 +: 24] = FP24_ONE;
    end
    return data;
  endfunction

  function automatic logic [191:0] chan_beat(int beat);
    logic [191:0] data = '0;
    data[48 * (beat % 4) + 24 +: 24] = FP24_ONE;
    return data;
  endfunction

  // send_matrix: both packets at once, each beat held until ready and followed by an idle cycle,
  // with tlast on beat cov_last and chan_last (or on none when negative). One loop drives both
  // streams because Verilator does not build a fork inside an automatic task.
  task automatic send_matrix(int cov_beats, int cov_last, int chan_beats, int chan_last);
    int cov_sent = 0;
    int chan_sent = 0;
    bit cov_on = 1'b0;
    bit chan_on = 1'b0;
    while (cov_sent < cov_beats || chan_sent < chan_beats || cov_on || chan_on) begin
      @(negedge clk);
      if (cov_on) begin
        if (cov_tready) begin
          cov_tvalid = 1'b0;
          cov_tlast = 1'b0;
          cov_on = 1'b0;
          cov_sent++;
        end
      end else if (cov_sent < cov_beats) begin
        cov_tvalid = 1'b1;
        cov_tdata = cov_beat(cov_sent);
        cov_tlast = (cov_sent == cov_last);
        cov_on = 1'b1;
      end
      if (chan_on) begin
        if (chan_tready) begin
          chan_tvalid = 1'b0;
          chan_tlast = 1'b0;
          chan_on = 1'b0;
          chan_sent++;
        end
      end else if (chan_sent < chan_beats) begin
        chan_tvalid = 1'b1;
        chan_tdata = chan_beat(chan_sent);
        chan_tlast = (chan_sent == chan_last);
        chan_on = 1'b1;
      end
    end
  endtask

  task automatic wait_packets(int count);
    int waited = 0;
    while (packets_out < count && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (packets_out < count) begin
      misses++;
      $display("MISS weight packet %0d did not leave", count);
      $error("biela_irc_framing_tb: weight packet missing");
    end
  endtask

  task automatic start();
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (8) @(negedge clk_reg);
    reg_write_word(ADDR_CTRL, 32'h1);
  endtask

  initial begin
    logic [31:0] value;
    start();
    expect_framing(32'h00, "bits 7 and 6 after reset");

    // Channel packet ends early
    send_matrix(COV_BEATS, COV_BEATS - 1, 9, 8);
    wait_packets(1);
    check({28'd0, last_flags & 4'b1100}, 32'h8, "framing flags of a matrix whose channel packet ended early");
    expect_framing(32'hC0, "bits 7 and 6 after a channel packet that ended early");
    reg_write_word(ADDR_STATUS, 32'h80);
    expect_framing(32'h40, "bit 6 after a write of 1 to bit 7");
    reg_write_word(ADDR_STATUS, 32'h40);
    expect_framing(32'h00, "bits 7 and 6 after a write of 1 to bit 6");

    // Covariance packet ends early
    send_matrix(40, 39, CHAN_BEATS, CHAN_BEATS - 1);
    wait_packets(2);
    check({28'd0, last_flags & 4'b1100}, 32'h4, "framing flags of a matrix whose covariance packet ended early");
    expect_framing(32'h40, "bit 6 alone after a covariance packet that ended early");
    reg_write_word(ADDR_STATUS, 32'h40);

    // Channel packet ends late, with three extra beats up to its tlast
    send_matrix(COV_BEATS, COV_BEATS - 1, CHAN_BEATS + 3, CHAN_BEATS + 2);
    wait_packets(3);
    check({28'd0, last_flags & 4'b1100}, 32'h8, "framing flags of a matrix whose channel packet ended late");
    expect_framing(32'hC0, "bits 7 and 6 after a channel packet that ended late");

    // A clean matrix held in flight by the sink keeps bit 7 and shows busy
    wgt_tready = 1'b0;
    send_matrix(COV_BEATS, COV_BEATS - 1, CHAN_BEATS, CHAN_BEATS - 1);
    reg_access(1'b0, ADDR_STATUS, '0, value);
    check(value & 32'hC1, 32'hC1, "bits 7, 6 and busy with a matrix in flight");
    reg_write_word(ADDR_STATUS, 32'h80);
    reg_access(1'b0, ADDR_STATUS, '0, value);
    check(value & 32'hC1, 32'h41, "bits 7, 6 and busy after clearing bit 7 with a matrix in flight");
    @(negedge clk);
    wgt_tready = 1'b1;
    wait_packets(4);
    check({28'd0, last_flags & 4'b1100}, 32'h0, "framing flags of a clean matrix");
    expect_framing(32'h40, "bits 7 and 6 after the clean matrix");

    // rst_n clears bit 7
    send_matrix(COV_BEATS, COV_BEATS - 1, 4, 3);
    wait_packets(5);
    expect_framing(32'hC0, "bits 7 and 6 before rst_n");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    expect_framing(32'h00, "bits 7 and 6 after rst_n");
    reg_access(1'b0, ADDR_DONE_COUNT, '0, value);
    check(value, 32'h0, "DONE_COUNT after rst_n");

    if (misses == 0) begin
      $display("PASS biela_irc_framing_tb: %0d checks", checks);
      $display("BENCH PASS");
    end else begin
      $display("FAIL biela_irc_framing_tb: %0d of %0d checks missed", misses, checks);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
