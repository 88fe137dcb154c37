// Top-level testbench of STATUS busy while a lone matrix drains and at every hand-over
`timescale 1ns / 1ps

module biela_irc_busy_tb;

  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_DIAG_LOAD = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_DONE_COUNT = 8'h04;
  localparam logic [31:0] STATUS_BUSY = 32'h0000_0001;
  localparam logic [31:0] STATUS_PIVOT = 32'h0000_0010;
  localparam logic [23:0] FP24_ONE = 24'h3F8000;
  localparam logic [23:0] LOAD_MINUS_EIGHT = 24'hC10000;
  localparam int COV_BEATS = 64;
  localparam int CHAN_BEATS = 16;
  localparam int WGT_BEATS = 17;

  // The window runs from WINDOW_LEAD cycles before the SINR beat is written into the output
  // buffer to WINDOW_TAIL cycles after the cycle in which the stream takes it.
  localparam int WINDOW_LEAD = 8;
  localparam int WINDOW_TAIL = 3;
  localparam int MAX_WINDOW = 80;
  localparam int RESET_CYCLES = 40;
  localparam int STREAM_START = 300;
  localparam int MAX_READS = 40;
  localparam longint NO_TARGET = -1000;

  localparam int SINK_READY = 0;
  localparam int SINK_SINR_HOLD = 1;
  localparam int SINK_RANDOM = 2;

  // Run settings

  string test_name = "";
  real clk_period_ns = 1.176;
  real reg_period_ns = 5.0;
  real watchdog_us = 1000.0;
  int matrices = 32;
  int hold_cycles = 0;

  // Ports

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

  // Checks

  int checks = 0;
  int planned = 0;
  int misses = 0;

  task automatic plan(int count);
    planned += count;
  endtask

  task automatic check(bit ok, string what);
    checks++;
    if (!ok) begin
      misses++;
      $display("MISS %s", what);
      $error("biela_irc_busy_tb: %s", what);
    end
  endtask

  task automatic finish_bench();
    if (checks != planned) begin
      misses++;
      $display("MISS %0d checks ran where %0d were planned", checks, planned);
    end
    if (misses == 0) begin
      $display("PASS biela_irc_busy_tb: %0d checks", checks);
      $display("BENCH PASS");
    end else begin
      $display("FAIL biela_irc_busy_tb: %0d of %0d checks missed", misses, checks);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  // Time in picoseconds

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic string signed_text(longint value);
    return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic longint floor_div(longint a, longint b);
    longint q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) q = q - 1;
    return q;
  endfunction

  // Clocks
  // clk_reg has its edges at reg_origin_ps plus whole half periods, rising on the even ones, so
  // a new origin moves its phase and keeps its period.

  longint clk_period_ps;
  longint reg_period_ps;
  longint reg_origin_ps = 370;

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin end
    if ($value$plusargs("reg_period_ns=%f", reg_period_ns)) begin end
    if ($value$plusargs("watchdog_us=%f", watchdog_us)) begin end
    if ($value$plusargs("matrices=%d", matrices)) begin end
    clk_period_ps = 2 * longint'(clk_period_ns * 500.0);
    reg_period_ps = 2 * longint'(reg_period_ns * 500.0);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    longint edge_index;
    #0;
    forever begin
      edge_index = floor_div(now_ps() - reg_origin_ps, reg_period_ps / 2) + 1;
      #(real'(reg_origin_ps + edge_index * (reg_period_ps / 2) - now_ps()) / 1000.0);
      clk_reg = !edge_index[0];
    end
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("MISS watchdog: run still going after %0.1f us", watchdog_us);
    $display("FAIL biela_irc_busy_tb: watchdog");
    $display("BENCH FAIL");
    $fatal(1, "biela_irc_busy_tb: watchdog");
  end

  // Cycle count. Both registers change with the edge, so a block that runs on the rising edge
  // reads the number of the cycle that the edge ends.
  longint cycle = 0;
  longint cycle_start_ps = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    cycle_start_ps <= now_ps();
  end

  function automatic longint cycle_edge_ps(longint c);
    return cycle_start_ps + (c - cycle) * clk_period_ps;
  endfunction

  // Register file strobe, for cycle bookkeeping only
  int strobe_count = 0;
  longint strobe_cycle = -1;

  always @(posedge clk) begin
    if (dut.u_regs.u_file.access === 1'b1) begin
      strobe_count++;
      strobe_cycle = cycle;
    end
  end

  // Register port

  task automatic reg_access(input logic do_write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_value, output longint access_cycle);
    int strobes = strobe_count;
    @(negedge clk_reg);
    reg_write = do_write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    do @(negedge clk_reg); while (!reg_ack);
    read_value = reg_rdata;
    reg_req = 1'b0;
    do @(negedge clk_reg); while (reg_ack);
    access_cycle = (strobe_count == strobes + 1) ? strobe_cycle : -1;
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    longint unused_cycle;
    reg_access(1'b1, address, data, unused, unused_cycle);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value, output longint access_cycle);
    reg_access(1'b0, address, '0, value, access_cycle);
  endtask

  // Stream data: an identity covariance and a channel with one 1 in each row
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

  // Source settings, written by the tests while both sources are idle
  int packets_goal = 0;
  longint start_cycle = 0;
  bit random_gaps = 1'b0;
  int bubble_percent = 0;

  function automatic int packet_gap();
    int pick;
    if (!random_gaps) return 0;
    pick = $urandom_range(0, 99);
    if (pick < 25) return 0;
    if (pick < 40) return $urandom_range(1, 30);
    if (pick < 65) return $urandom_range(100, 500);
    return $urandom_range(600, 1500);
  endfunction

  // Sources. Each drives at the falling edge and sees at once whether the next rising edge takes
  // the beat, because tready comes from a register.
  int cov_packets_sent = 0;
  int cov_beat_index = 0;
  int cov_wait = 0;
  bit cov_taken = 1'b0;

  always @(negedge clk) begin
    if (cov_taken) begin
      cov_beat_index++;
      if (cov_beat_index == COV_BEATS) begin
        cov_beat_index = 0;
        cov_packets_sent++;
        cov_wait = packet_gap();
      end else if (chance(bubble_percent)) begin
        cov_wait = $urandom_range(1, 6);
      end
    end
    if (cycle < start_cycle || cov_packets_sent >= packets_goal) begin
      cov_tvalid = 1'b0;
    end else if (cov_wait > 0) begin
      cov_tvalid = 1'b0;
      cov_wait--;
    end else begin
      cov_tvalid = 1'b1;
      cov_tdata = cov_beat(cov_beat_index);
      cov_tlast = (cov_beat_index == COV_BEATS - 1);
    end
    cov_taken = cov_tvalid && cov_tready;
  end

  int chan_packets_sent = 0;
  int chan_beat_index = 0;
  int chan_wait = 0;
  bit chan_taken = 1'b0;

  always @(negedge clk) begin
    if (chan_taken) begin
      chan_beat_index++;
      if (chan_beat_index == CHAN_BEATS) begin
        chan_beat_index = 0;
        chan_packets_sent++;
        chan_wait = packet_gap();
      end else if (chance(bubble_percent)) begin
        chan_wait = $urandom_range(1, 6);
      end
    end
    if (cycle < start_cycle || chan_packets_sent >= packets_goal) begin
      chan_tvalid = 1'b0;
    end else if (chan_wait > 0) begin
      chan_tvalid = 1'b0;
      chan_wait--;
    end else begin
      chan_tvalid = 1'b1;
      chan_tdata = chan_beat(chan_beat_index);
      chan_tlast = (chan_beat_index == CHAN_BEATS - 1);
    end
    chan_taken = chan_tvalid && chan_tready;
  end

  task automatic clear_sources();
    packets_goal = 0;
    cov_packets_sent = 0;
    cov_beat_index = 0;
    cov_wait = 0;
    cov_taken = 1'b0;
    chan_packets_sent = 0;
    chan_beat_index = 0;
    chan_wait = 0;
    chan_taken = 1'b0;
  endtask

  // Weights sink
  int sink_mode = SINK_READY;
  int sink_hold_left = 0;
  int longest_hold = 0;
  longint sinr_offer_cycle = -1;

  always @(negedge clk) begin
    if (wgt_tvalid && wgt_tlast) begin
      if (sinr_offer_cycle < 0) begin
        sinr_offer_cycle = cycle;
        if (sink_mode == SINK_RANDOM && chance(30)) sink_hold_left = $urandom_range(1, 60);
      end
    end else begin
      sinr_offer_cycle = -1;
    end
    case (sink_mode)
      SINK_SINR_HOLD: wgt_tready = !(sinr_offer_cycle >= 0 && cycle - sinr_offer_cycle < hold_cycles);
      SINK_RANDOM: begin
        if (sink_hold_left == 0 && $urandom_range(0, 999) < 3) begin
          sink_hold_left = $urandom_range(40, 400);
          if (sink_hold_left > longest_hold) longest_hold = sink_hold_left;
        end
        if (sink_hold_left > 0) begin
          wgt_tready = 1'b0;
          sink_hold_left--;
        end else begin
          wgt_tready = !chance(25);
        end
      end
      default: wgt_tready = 1'b1;
    endcase
  end

  // Port monitor, one pass per clk cycle

  int cov_packets_in = 0;
  int chan_packets_in = 0;
  int cov_beats_in = 0;
  int chan_beats_in = 0;
  int packets_out = 0;
  int beats_out = 0;
  int sinr_out = 0;
  bit sinr_accepted_last = 1'b0;
  bit beat_in_last = 1'b0;
  longint sinr_tvalid_cycle = -1;
  longint sinr_accept_cycle = -1;
  longint sinr_write_cycle = -1;
  bit expect_pivot = 1'b0;

  // Busy judgement
  bit judging = 1'b0;
  bit busy_last = 1'b0;
  longint judge_from = 0;
  longint cycles_judged = 0;
  int falls_in_flight = 0;
  int falls_after_sinr = 0;
  int falls_unpaired = 0;
  int falls_idle = 0;
  int rises = 0;

  task automatic show_busy_sources();
    $display("  loader_busy %0b set_full %02b sequencer_busy %0b (state %0d) output_busy %0b (active %0b entry_full %b wgt_tvalid %0b)",
             dut.loader_busy, dut.set_full, dut.sequencer_busy, dut.u_sequencer.state, dut.output_busy,
             dut.u_weight_out.active, dut.u_weight_out.entry_full, wgt_tvalid);
    $display("  packets in: cov %0d (%0d beats of the next), chan %0d (%0d beats of the next); SINR beats out %0d",
             cov_packets_in, cov_beats_in, chan_packets_in, chan_beats_in, sinr_out);
  endtask

  // A fall is judged with the transfers of the cycles before it. Busy may fall only when no
  // packet is part way in and every complete pair has had its SINR beat taken. A whole packet
  // that waits for its partner counts as nothing in flight.
  task automatic judge_busy(logic busy);
    bit part_way = (cov_beats_in != 0) || (chan_beats_in != 0);
    int pairs = (cov_packets_in < chan_packets_in) ? cov_packets_in : chan_packets_in;
    bit in_flight = part_way || (pairs > sinr_out);
    cycles_judged++;
    if (busy_last && !busy) begin
      plan(1);
      check(!in_flight, $sformatf("handover: busy fell in cycle %0d with a matrix in flight", cycle));
      if (in_flight) begin
        falls_in_flight++;
        show_busy_sources();
      end else if (sinr_accepted_last) begin
        falls_after_sinr++;
      end else if (cov_packets_in != chan_packets_in) begin
        falls_unpaired++;
      end else begin
        falls_idle++;
      end
    end
    if (!busy_last && busy) begin
      plan(1);
      check(beat_in_last, $sformatf("handover: busy rose in cycle %0d with no input beat taken in cycle %0d",
                                    cycle, cycle - 1));
      if (!beat_in_last) show_busy_sources();
      rises++;
    end
  endtask

  always @(posedge clk) begin
    if (judging && cycle >= judge_from) judge_busy(dut.stat_busy);
    busy_last = dut.stat_busy;

    beat_in_last = (cov_tvalid && cov_tready) || (chan_tvalid && chan_tready);
    if (cov_tvalid && cov_tready) begin
      cov_beats_in++;
      if (cov_tlast) begin
        cov_beats_in = 0;
        cov_packets_in++;
      end
    end
    if (chan_tvalid && chan_tready) begin
      chan_beats_in++;
      if (chan_tlast) begin
        chan_beats_in = 0;
        chan_packets_in++;
      end
    end

    if (dut.u_weight_out.sinr_write === 1'b1) sinr_write_cycle = cycle;
    if (wgt_tvalid && wgt_tlast && sinr_tvalid_cycle < 0) sinr_tvalid_cycle = cycle;
    sinr_accepted_last = 1'b0;
    if (wgt_tvalid && wgt_tready) begin
      beats_out++;
      if (wgt_tlast) begin
        check(beats_out == WGT_BEATS && wgt_tdata[0] == expect_pivot,
              $sformatf("weight packet %0d: %0d beats, pivot flag %0b", packets_out, beats_out, wgt_tdata[0]));
        sinr_accept_cycle = cycle;
        sinr_accepted_last = 1'b1;
        sinr_out++;
        packets_out++;
        beats_out = 0;
      end
    end
  end

  task automatic clear_monitor();
    cov_packets_in = 0;
    chan_packets_in = 0;
    cov_beats_in = 0;
    chan_beats_in = 0;
    packets_out = 0;
    beats_out = 0;
    sinr_out = 0;
    sinr_tvalid_cycle = -1;
    sinr_accept_cycle = -1;
    sinr_write_cycle = -1;
  endtask

  task automatic wait_packets(int count, int limit, string what);
    int waited = 0;
    while (packets_out < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(packets_out >= count, $sformatf("%s: weight packet %0d did not leave", what, count));
  endtask

  // Reset and set-up
  // Both resets are held for RESET_CYCLES clk cycles, which is longer than 16 clk and 4 clk_reg
  // cycles. The register clock takes its new origin while its domain is in reset.
  longint run_base = 0;

  task automatic begin_run(longint origin_ps);
    @(negedge clk);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    judging = 1'b0;
    clear_sources();
    clear_monitor();
    run_base = cycle;
    start_cycle = run_base + STREAM_START;
    reg_origin_ps = origin_ps;
    while (cycle < run_base + RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (8) @(negedge clk_reg);
  endtask

  task automatic set_up(logic [23:0] load, string what);
    logic [31:0] value;
    longint access_cycle;
    reg_write_word(ADDR_CTRL, 32'h1);
    reg_write_word(ADDR_DIAG_LOAD, {8'd0, load});
    reg_write_word(ADDR_STATUS, 32'hF0);
    reg_read(ADDR_STATUS, value, access_cycle);
    check(value == 32'h0, $sformatf("%s: STATUS 0x%08h after set-up, expected 0x00000000", what, value));
    check(cycle < start_cycle, $sformatf("%s: register set-up ran past the stream start", what));
  endtask

  function automatic longint origin_now();
    return now_ps() - longint'($urandom_range(0, int'(reg_period_ps) - 1));
  endfunction

  // Test 1, drain
  // A run sends one matrix and reads STATUS. The first read of a placed run is performed in the
  // planned clk cycle because the register clock is given the phase that puts one of its rising
  // edges, the one that raises the crossing request, half a clk cycle (give or take a quarter)
  // after the rising clk edge two cycles ahead of the planned one.

  longint window_first [2];
  longint window_last [2];
  bit covered [2][MAX_WINDOW];
  longint calibrated_tvalid [2];

  task automatic drain_run(int sink, longint target, int run, string what);
    logic [31:0] status_values [$];
    longint status_cycles [$];
    logic [31:0] value;
    logic [31:0] done_value;
    longint access_cycle;
    longint target_cycle = 0;
    longint request_edge_ps = 0;
    longint launch_ps = 0;
    longint write_cycle;
    bit idle_seen = 1'b0;
    bit done_read = 1'b0;
    string name = $sformatf("drain %s run %0d", what, run);

    // phase of the register clock for this run
    @(negedge clk);
    if (target == NO_TARGET) begin
      begin_run(origin_now());
    end else begin
      longint base = cycle + 1;
      target_cycle = base + STREAM_START + calibrated_tvalid[sink] - 2 + target;
      request_edge_ps = cycle_edge_ps(target_cycle - 2) + clk_period_ps * longint'($urandom_range(25, 75)) / 100;
      launch_ps = request_edge_ps - reg_period_ps * 3 / 4;
      begin_run(request_edge_ps - reg_period_ps * ((request_edge_ps - now_ps()) / reg_period_ps + 1));
      check(run_base == base, $sformatf("%s: run started in cycle %0d, planned %0d", name, run_base, base));
    end

    sink_mode = (sink == 0) ? SINK_READY : SINK_SINR_HOLD;
    expect_pivot = 1'b1;
    set_up(LOAD_MINUS_EIGHT, name);
    random_gaps = 1'b0;
    bubble_percent = 0;
    packets_goal = 1;

    // first read
    if (target == NO_TARGET) begin
      wait_packets(1, 3000, name);
      repeat (4) @(negedge clk);
    end else begin
      while (now_ps() + clk_period_ps < launch_ps) @(negedge clk);
      #(real'(launch_ps - now_ps()) / 1000.0);
    end

    // STATUS until idle, then DONE_COUNT and STATUS once more
    for (int r = 0; r < MAX_READS && !done_read; r++) begin
      reg_read(ADDR_STATUS, value, access_cycle);
      status_values.push_back(value);
      status_cycles.push_back(access_cycle);
      if (idle_seen) begin
        done_read = 1'b1;
      end else if (!value[0]) begin
        idle_seen = 1'b1;
        reg_read(ADDR_DONE_COUNT, done_value, access_cycle);
        check(done_value == 32'd1, $sformatf("%s: DONE_COUNT %0d in cycle %0d after the first idle STATUS read, expected 1",
                                             name, done_value, access_cycle));
      end
    end
    if (!idle_seen) check(1'b0, $sformatf("%s: STATUS never read idle in %0d reads", name, MAX_READS));
    if (target != NO_TARGET) wait_packets(1, 3000, name);

    // SINR timing
    write_cycle = sinr_tvalid_cycle - 2;
    check(sinr_write_cycle == write_cycle, $sformatf("%s: SINR beat written in cycle %0d, tvalid rose in cycle %0d",
                                                     name, sinr_write_cycle, sinr_tvalid_cycle));
    if (target == NO_TARGET) begin
      calibrated_tvalid[sink] = sinr_tvalid_cycle - start_cycle;
      window_first[sink] = -WINDOW_LEAD;
      window_last[sink] = sinr_accept_cycle - write_cycle + WINDOW_TAIL;
      $display("drain %s: SINR beat written in stream cycle %0d, tvalid in %0d, taken in %0d; window SINR write %s to %s",
               what, write_cycle - start_cycle, sinr_tvalid_cycle - start_cycle, sinr_accept_cycle - start_cycle,
               signed_text(window_first[sink]), signed_text(window_last[sink]));
    end else begin
      check(sinr_tvalid_cycle - start_cycle == calibrated_tvalid[sink],
            $sformatf("%s: SINR tvalid rose in stream cycle %0d, %0d in the first run",
                      name, sinr_tvalid_cycle - start_cycle, calibrated_tvalid[sink]));
      check(status_cycles[0] == target_cycle,
            $sformatf("%s: first read performed in cycle %0d, planned %0d (SINR write %s)",
                      name, status_cycles[0], target_cycle, signed_text(target)));
    end

    // every STATUS read against the cycle it was performed in
    foreach (status_values[r]) begin
      longint c = status_cycles[r];
      longint offset = c - write_cycle;
      logic [31:0] expected = (c <= sinr_accept_cycle) ? STATUS_BUSY : STATUS_PIVOT;
      plan(1);
      if (c < 0) begin
        check(1'b0, $sformatf("%s: STATUS read %0d was not performed exactly once", name, r));
      end else if (offset < -WINDOW_LEAD) begin
        check((status_values[r] & 32'h11) == STATUS_BUSY,
              $sformatf("%s: STATUS read in cycle %0d (SINR write %s) returned 0x%08h, expected busy and no pivot flag",
                        name, c, signed_text(offset), status_values[r]));
      end else begin
        check(status_values[r] == expected,
              $sformatf("%s: STATUS read in cycle %0d (SINR write %s, SINR beat taken at the end of cycle %0d) returned 0x%08h, expected 0x%08h",
                        name, c, signed_text(offset), sinr_accept_cycle, status_values[r], expected));
        if (target != NO_TARGET && offset <= window_last[sink]) covered[sink][offset + WINDOW_LEAD] = 1'b1;
      end
    end
  endtask

  task automatic drain_case(int sink, string what);
    int length;
    int run = 0;
    plan(6);
    drain_run(sink, NO_TARGET, run++, what);
    length = int'(window_last[sink] - window_first[sink]) + 1;
    if (length > MAX_WINDOW || length < WINDOW_LEAD + 2) begin
      check(1'b0, $sformatf("drain %s: window of %0d cycles", what, length));
      return;
    end
    for (int k = 0; k < MAX_WINDOW; k++) covered[sink][k] = 1'b0;
    plan(length * 10);
    for (longint offset = window_first[sink]; offset <= window_last[sink]; offset++) begin
      drain_run(sink, offset, run++, what);
    end

    // coverage
    begin
      int reads_placed = 0;
      for (int k = 0; k < length; k++) begin
        check(covered[sink][k], $sformatf("drain %s: no STATUS read was performed in cycle SINR write %s",
                                          what, signed_text(k + window_first[sink])));
        reads_placed += covered[sink][k];
      end
      $display("drain %s: %0d runs, a read performed in %0d of the %0d window cycles", what, run, reads_placed, length);
    end
  endtask

  task automatic test_drain();
    hold_cycles = $urandom_range(30, 45);
    $display("drain: SINR beat held for %0d cycles in the second case", hold_cycles);
    drain_case(0, "ready");
    drain_case(1, "held");
  endtask

  // Test 2, handover

  task automatic test_handover();
    logic [31:0] value;
    longint access_cycle;
    longint started;
    begin_run(origin_now());
    sink_mode = SINK_RANDOM;
    longest_hold = 0;
    expect_pivot = 1'b0;
    plan(2 + matrices + 5);
    cycles_judged = 0;
    falls_in_flight = 0;
    falls_after_sinr = 0;
    falls_unpaired = 0;
    falls_idle = 0;
    rises = 0;
    judge_from = cycle + 1;
    judging = 1'b1;
    set_up(24'h0, "handover");
    random_gaps = 1'b1;
    bubble_percent = 10;
    cov_wait = packet_gap();
    chan_wait = packet_gap();
    packets_goal = matrices;
    wait_packets(matrices, matrices * 6000, "handover");
    repeat (20) @(negedge clk);
    judging = 1'b0;
    started = judge_from;

    check(cycles_judged == cycle - started, $sformatf("handover: busy judged in %0d of %0d cycles",
                                                      cycles_judged, cycle - started));
    check(falls_after_sinr + falls_unpaired + falls_idle + falls_in_flight > 0 && rises > 0,
          "handover: busy never rose and fell");
    reg_read(ADDR_DONE_COUNT, value, access_cycle);
    check(value == 32'(matrices), $sformatf("handover: DONE_COUNT %0d, expected %0d", value, matrices));
    reg_read(ADDR_STATUS, value, access_cycle);
    check((value & 32'h07) == 32'h0, $sformatf("handover: STATUS 0x%08h at the end, expected idle and no set full", value));
    $display("handover: %0d matrices in %0d cycles, falls judged %0d (%0d after an SINR beat, %0d with a packet waiting for its partner, %0d idle otherwise, %0d with a matrix in flight), rises judged %0d, longest hold %0d",
             matrices, cycles_judged, falls_after_sinr + falls_unpaired + falls_idle + falls_in_flight, falls_after_sinr,
             falls_unpaired, falls_idle, falls_in_flight, rises, longest_hold);
  endtask

  initial begin
    #0;
    $display("test %s, clk %0.3f ns, clk_reg %0.3f ns", (test_name == "") ? "drain and handover" : test_name,
             clk_period_ns, reg_period_ns);
    if (test_name == "" || test_name == "drain") test_drain();
    if (test_name == "" || test_name == "handover") test_handover();
    if (test_name != "" && test_name != "drain" && test_name != "handover") begin
      plan(1);
      check(1'b0, $sformatf("unknown test %s", test_name));
    end
    finish_bench();
  end

endmodule
