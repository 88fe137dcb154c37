// Unit testbench of the loader with the covariance buffer
`timescale 1ps / 1ps

module tb_irc_loader;

  localparam int MATRICES = 12;
  localparam int PHASES = 6;
  localparam logic [23:0] LARGEST = 24'h7FFFFF;
  localparam logic [23:0] TWO_TO_128 = 24'h7F8000;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             cov_tvalid = 1'b0;
  logic             cov_tready;
  logic [191:0]     cov_tdata = '0;
  logic             cov_tlast = 1'b0;
  logic             chan_tvalid = 1'b0;
  logic             chan_tready;
  logic [191:0]     chan_tdata = '0;
  logic             chan_tlast = 1'b0;
  logic             enable = 1'b1;
  logic [23:0]      diag_load = '0;
  logic [3:0]       wr_en;
  logic [3:0][6:0]  wr_addr;
  logic [3:0][63:0] wr_data;
  logic [1:0]       set_full;
  logic [1:0][3:0]  set_flags;
  logic [1:0]       set_release = '0;
  logic             busy;
  logic [3:0]       rd_en = '0;
  logic [3:0][6:0]  rd_addr = '0;
  logic [3:0][63:0] rd_data;

  always #1000 clk = ~clk;

  irc_loader dut (.*);

  irc_cov_buffer u_buffer (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // FP24 reference for one loaded diagonal element
  function automatic real to_real(logic [23:0] x);
    real m;
    int e;
    if (x[22:15] == 8'd0) return 0.0;
    m = 1.0 + real'(x[14:0]) / 32768.0;
    e = int'(x[22:15]) - 127;
    while (e > 0) begin m = m * 2.0; e--; end
    while (e < 0) begin m = m / 2.0; e++; end
    return x[23] ? -m : m;
  endfunction

  function automatic logic [24:0] add_rounded(logic [23:0] a, logic [23:0] b);
    real v;
    real m;
    real f;
    real r;
    int e;
    logic s;
    longint q;
    v = to_real(a) + to_real(b);
    if (v == 0.0) return 25'd0;
    s = v < 0.0;
    m = s ? -v : v;
    e = 0;
    while (m >= 2.0) begin m = m / 2.0; e++; end
    while (m < 1.0) begin m = m * 2.0; e--; end
    f = m * 32768.0;
    q = longint'($floor(f));
    r = f - real'(q);
    if (r > 0.5 || (r == 0.5 && q[0])) q++;
    if (q == 65536) begin q = 32768; e++; end
    if (e + 127 > 255) return {1'b1, s, LARGEST[22:0]};
    if (e + 127 < 1) return 25'd0;
    return {1'b0, s, 8'(e + 127), 15'(q - 32768)};
  endfunction

  // Stimulus and expectation
  logic [191:0] cov_rows [MATRICES][64];
  logic [191:0] chan_rows [MATRICES][16];
  int           cov_sent_beats [MATRICES];
  int           chan_sent_beats [MATRICES];
  bit           cov_framing [MATRICES];
  bit           chan_framing [MATRICES];
  logic [23:0]  matrix_load [MATRICES];
  bit           forced_large [MATRICES];
  bit           released [MATRICES];
  bit           cov_partial = 1'b0;
  bit           chan_partial = 1'b0;
  bit           hold_large = 1'b0;
  bit           abort = 1'b0;
  int           cov_idle_percent;
  int           chan_idle_percent;
  int           checked_matrices = 0;
  int           saturated_matrices = 0;
  int           early_packets = 0;
  int           late_packets = 0;
  int           ties = 0;
  int           first_beats_held = 0;

  function automatic logic [191:0] random_beat();
    logic [191:0] beat;
    for (int w = 0; w < 6; w++) beat[32 * w +: 32] = $urandom;
    return beat;
  endfunction

  task automatic make_matrix(int n);
    int mode;
    int extra;
    forced_large[n] = (n % 4 == 3);
    mode = $urandom_range(0, 9);
    cov_sent_beats[n] = 64;
    cov_framing[n] = 1'b0;
    if (mode >= 6 && mode < 8) begin
      cov_sent_beats[n] = $urandom_range(1, 63);
      cov_framing[n] = 1'b1;
    end else if (mode >= 8) begin
      extra = $urandom_range(1, 5);
      cov_sent_beats[n] = 64 + extra;
      cov_framing[n] = 1'b1;
    end
    for (int b = 0; b < 64; b++) begin
      cov_rows[n][b] = random_beat();
      if (forced_large[n] && (b % 4 == b / 16)) begin
        cov_rows[n][b][48 * ((b / 4) % 4) + 24 +: 24] = TWO_TO_128;
      end
    end
    mode = $urandom_range(0, 9);
    chan_sent_beats[n] = 16;
    chan_framing[n] = 1'b0;
    if (mode >= 6 && mode < 8) begin
      chan_sent_beats[n] = $urandom_range(1, 15);
      chan_framing[n] = 1'b1;
    end else if (mode >= 8) begin
      extra = $urandom_range(1, 5);
      chan_sent_beats[n] = 16 + extra;
      chan_framing[n] = 1'b1;
    end
    for (int i = 0; i < 16; i++) chan_rows[n][i] = random_beat();
    released[n] = 1'b0;
  endtask

  function automatic logic [191:0] stored_cov_beat(int n, int b, output bit saturated);
    logic [191:0] beat;
    logic [24:0]  sum;
    int           e;
    beat = (b < cov_sent_beats[n]) ? cov_rows[n][b] : '0;
    saturated = 1'b0;
    if (b % 4 == b / 16) begin
      e = (b / 4) % 4;
      sum = add_rounded(beat[48 * e + 24 +: 24], matrix_load[n]);
      beat[48 * e + 24 +: 24] = sum[23:0];
      saturated = sum[24];
    end
    return beat;
  endfunction

  function automatic logic [63:0] expected_word(int n, int s, int row, output bit valid_row);
    logic [191:0] beat;
    bit           saturated;
    valid_row = 1'b1;
    if (row < 48) begin
      beat = stored_cov_beat(n, 16 * s + row / 3, saturated);
      return beat[64 * (row % 3) +: 64];
    end
    if (row < 60) begin
      beat = ((4 * s + (row - 48) / 3) < chan_sent_beats[n]) ? chan_rows[n][4 * s + (row - 48) / 3] : '0;
      return beat[64 * ((row - 48) % 3) +: 64];
    end
    valid_row = 1'b0;
    return '0;
  endfunction

  // Sources
  // Inputs change at a random time in the first half of a cycle, so a
  // combinational path from them to a ready shows up as a ready that moves
  // between edges. A handshake is decided at the falling edge, where both
  // sides are stable, and completes at the next rising edge.
  task automatic wait_inside_cycle();
    #($urandom_range(200, 900));
  endtask

  task automatic send_cov();
    @(posedge clk);
    for (int n = 0; n < MATRICES && !abort; n++) begin
      int sent = cov_sent_beats[n];
      for (int b = 0; b < sent && !abort; b++) begin
        while (!abort && ($urandom_range(0, 99) < cov_idle_percent)) begin
          wait_inside_cycle();
          cov_tvalid = 1'b0;
          cov_tdata = random_beat();
          cov_tlast = 1'($urandom_range(0, 1));
          @(posedge clk);
        end
        if (b == 0 && forced_large[n]) hold_large = 1'b1;
        wait_inside_cycle();
        cov_tvalid = 1'b1;
        cov_tdata = (b < 64) ? cov_rows[n][b] : random_beat();
        cov_tlast = (b == sent - 1);
        @(negedge clk);
        while (!abort && !cov_tready) begin
          if (b == 0 && (!enable_before || (n >= 2 && !released[n - 2]))) first_beats_held++;
          @(negedge clk);
        end
        if (abort) break;
        if (b == 0) begin
          if (n >= 2 && !released[n - 2]) fail($sformatf("covariance packet %0d entered set %0d before its release", n, n % 2));
          if (!enable_before) fail("covariance packet started while disabled");
        end
        @(posedge clk);
        if (b == 0) begin
          matrix_load[n] = diag_load;
          hold_large = 1'b0;
        end
        cov_partial = (b != sent - 1);
      end
      if (sent < 64) early_packets++;
      if (sent > 64) late_packets++;
    end
    wait_inside_cycle();
    cov_tvalid = 1'b0;
  endtask

  task automatic send_chan();
    @(posedge clk);
    for (int n = 0; n < MATRICES && !abort; n++) begin
      int sent = chan_sent_beats[n];
      for (int b = 0; b < sent && !abort; b++) begin
        while (!abort && ($urandom_range(0, 99) < chan_idle_percent)) begin
          wait_inside_cycle();
          chan_tvalid = 1'b0;
          chan_tdata = random_beat();
          chan_tlast = 1'($urandom_range(0, 1));
          @(posedge clk);
        end
        wait_inside_cycle();
        chan_tvalid = 1'b1;
        chan_tdata = (b < 16) ? chan_rows[n][b] : random_beat();
        chan_tlast = (b == sent - 1);
        @(negedge clk);
        while (!abort && !chan_tready) @(negedge clk);
        if (abort) break;
        if (b == 0 && n >= 2 && !released[n - 2]) fail($sformatf("channel packet %0d entered set %0d before its release", n, n % 2));
        @(posedge clk);
        chan_partial = (b != sent - 1);
      end
      if (sent < 16) early_packets++;
      if (sent > 16) late_packets++;
    end
    wait_inside_cycle();
    chan_tvalid = 1'b0;
  endtask

  // Sequencer model: check each full set word by word, then release it
  task automatic drain_sets();
    for (int n = 0; n < MATRICES && !abort; n++) begin
      int p = n % 2;
      bit saturated_any = 1'b0;
      bit saturated;
      logic [191:0] beat;
      logic [3:0] flags;
      while (!abort && !set_full[p]) @(posedge clk);
      if (abort) break;
      for (int b = 0; b < 64; b++) begin
        beat = stored_cov_beat(n, b, saturated);
        saturated_any |= saturated;
      end
      flags = {chan_framing[n], cov_framing[n], saturated_any, 1'b0};
      if (set_flags[p] !== flags) fail($sformatf("matrix %0d flags %b, expected %b", n, set_flags[p], flags));
      if (saturated_any) saturated_matrices++;
      for (int row = 0; row < 62; row++) begin
        bit valid_row;
        @(negedge clk);
        rd_en = '0;
        if (row < 60) begin
          rd_en = '1;
          for (int s = 0; s < 4; s++) rd_addr[s] = 7'(64 * p + row);
        end
        if (row >= 2) begin
          for (int s = 0; s < 4; s++) begin
            logic [63:0] expected = expected_word(n, s, row - 2, valid_row);
            if (rd_data[s] !== expected) fail($sformatf("matrix %0d SRAM %0d row %0d: %h, expected %h", n, s, 64 * p + row - 2, rd_data[s], expected));
          end
        end
        if (!set_full[p]) fail($sformatf("set %0d fell before its release", p));
      end
      @(negedge clk);
      rd_en = '0;
      repeat ($urandom_range(0, 40)) @(negedge clk);
      set_release[p] = 1'b1;
      released[n] = 1'b1;
      @(negedge clk);
      set_release = '0;
      if (set_full[p]) fail($sformatf("set %0d still full after its release", p));
      checked_matrices++;
    end
  endtask

  // Loading value, changed at random times
  always @(negedge clk) begin
    if (hold_large) begin
      diag_load <= TWO_TO_128;
    end else if ($urandom_range(0, 7) == 0) begin
      case ($urandom_range(0, 3))
        0: diag_load <= 24'h3F8000;
        1: diag_load <= 24'h000000;
        2: diag_load <= TWO_TO_128;
        default: diag_load <= 24'($urandom);
      endcase
    end
  end

  // Enable, cleared for a few cycles now and then
  bit enable_control = 1'b0;
  bit enable_before = 1'b1;

  bit enable_current = 1'b1;

  always @(posedge clk) begin
    #50;
    if (enable_control && $urandom_range(0, 99) == 0) enable = !enable;
    if (!enable_control) enable = 1'b1;
    #50;
    enable_before = enable_current;
    enable_current = enable;
  end

  // Interface checks
  always @(posedge clk) begin
    logic cov_ready_early;
    logic chan_ready_early;
    #100;
    cov_ready_early = cov_tready;
    chan_ready_early = chan_tready;
    if (!rst_n && (cov_tready || chan_tready)) fail("ready high during reset");
    if (rst_n && (cov_partial || chan_partial) && !busy) fail("busy low with a packet part way in");
    #1800;
    if (cov_tready !== cov_ready_early || chan_tready !== chan_ready_early) fail("ready moved between clock edges");
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 4; s++) begin
        if (wr_en[s] && set_full[wr_addr[s][6]]) fail($sformatf("write into full set %0d", wr_addr[s][6]));
      end
    end
  end

  // Both streams ready to start on one SRAM: the channel beat goes first
  int tie_sram = -1;

  always @(posedge clk) begin
    if (tie_sram >= 0) begin
      if (!wr_en[tie_sram] || wr_addr[tie_sram][5:0] < 6'd48) fail("covariance beat went ahead of a channel beat on one SRAM");
    end
    tie_sram = -1;
    if (rst_n && dut.cov_request && dut.chan_request && dut.cov_sram == dut.chan_sram) begin
      tie_sram = int'(dut.chan_sram);
      ties++;
    end
  end

  // Phases, each from reset
  int phase_cycles;

  initial begin
    $display("tb_irc_loader: seed %0d", $urandom);
    for (int phase = 0; phase < PHASES; phase++) begin
      abort = 1'b0;
      cov_partial = 1'b0;
      chan_partial = 1'b0;
      hold_large = 1'b0;
      cov_tvalid = 1'b0;
      chan_tvalid = 1'b0;
      set_release = '0;
      rd_en = '0;
      for (int n = 0; n < MATRICES; n++) make_matrix(n);
      cov_idle_percent = (phase == 0) ? 0 : $urandom_range(0, 60);
      chan_idle_percent = (phase == 0) ? 0 : $urandom_range(0, 90);
      enable_control = (phase >= 2);

      // Reset of at least 16 cycles, released between edges
      @(posedge clk);
      #50 rst_n = 1'b0;
      repeat (16 + $urandom_range(0, 8)) @(posedge clk);
      #50 rst_n = 1'b1;

      // Odd phases end in a reset in the middle of traffic
      phase_cycles = (phase % 2 == 1) ? $urandom_range(100, 3000) : 0;
      fork
        send_cov();
        send_chan();
        drain_sets();
        begin
          if (phase_cycles > 0) begin
            repeat (phase_cycles) @(posedge clk);
            abort = 1'b1;
          end
        end
      join
      if (!abort) begin
        repeat (5) @(posedge clk);
        if (busy) fail("busy high after every packet was taken");
      end
      $display("phase %0d: %s after %0d checked matrices", phase, abort ? "reset in traffic" : "complete", checked_matrices);
    end

    $display("coverage: %0d matrices checked, %0d saturated, %0d early and %0d late packets, %0d ties on one SRAM, %0d first beats held",
             checked_matrices, saturated_matrices, early_packets, late_packets, ties, first_beats_held);
    if (saturated_matrices == 0) fail("no saturated matrix was seen");
    if (early_packets == 0 || late_packets == 0) fail("no early or no late packet was seen");
    if (ties == 0) fail("no tie between the streams on one SRAM was seen");
    if (first_beats_held == 0) fail("no first beat was held back");
    if (errors == 0) $display("PASS tb_irc_loader");
    else $display("FAIL tb_irc_loader: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd2_000_000_000);
    fail("timeout");
    $display("FAIL tb_irc_loader: %0d errors", errors);
    $finish;
  end

endmodule
