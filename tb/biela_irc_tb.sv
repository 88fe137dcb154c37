// Top-level testbench of biela_irc. Each run reads its case file from tests/cases, written by
// the reference model: the beats to send on cov_ and chan_ for each job and the 17 beats that
// must come back on wgt_. The sources, the sink and the register master act only at the
// ports, and every weight beat is compared bit for bit in the order the packets pair.
`timescale 1ns / 1ps

module biela_irc_tb;

  localparam int CASE_WORDS = 12288;
  localparam int MAX_JOBS = 96;
  localparam int WGT_BEATS = 17;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_DIAG_LOAD = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_DONE_COUNT = 8'h04;
  localparam logic [7:0] ADDR_LAST_CYCLES = 8'h05;
  localparam logic [31:0] ID_VALUE = 32'h4952_4301;
  localparam logic [31:0] STATUS_MASK = 32'h0000_0077;
  localparam logic [7:0] UNMAPPED [9] = '{8'h06, 8'h07, 8'h0F, 8'h10, 8'h3C, 8'h55, 8'h80, 8'hFE, 8'hFF};

  // Run settings

  string test_name = "workload";
  string case_file;
  real clk_period_ns = 1.176;
  real reg_period_ns = 5.0;
  int unsigned seed = 1;
  int unsigned rng_state = 32'h1234_5678;
  real watchdog_us = 100.0;
  int inversion_budget = 398;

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
  logic         wgt_tready = 1'b0;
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

  // Failure and random numbers

  task automatic fail(string message);
    $display("BENCH FAIL %s at %0t ps, cycle %0d: %s", test_name, $time, cycle, message);
    $display("  streams: cov %0b/%0b job %0d beat %0d, chan %0b/%0b job %0d beat %0d, wgt %0b/%0b beat %0d",
             cov_tvalid, cov_tready, cov_job, cov_beats_sent, chan_tvalid, chan_tready, chan_next, chan_beats_sent,
             wgt_tvalid, wgt_tready, out_beat);
    $error("%s", message);
    $finish;
  endtask

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // A fraction of a period that keeps pin changes away from both clock edges
  function automatic real edge_free_fraction();
    real fraction = real'(random_range(15, 35)) / 100.0;
    return chance(50) ? fraction : fraction + 0.5;
  endfunction

  // Cases

  logic [191:0] cases [CASE_WORDS];
  int job_count;
  int job_base [MAX_JOBS];

  function automatic int cov_count(int j);
    return int'(cases[job_base[j]][7:0]);
  endfunction

  function automatic int chan_count(int j);
    return int'(cases[job_base[j]][15:8]);
  endfunction

  function automatic logic [23:0] job_load(int j);
    return cases[job_base[j]][39:16];
  endfunction

  function automatic logic [23:0] job_alt_load(int j);
    return cases[job_base[j]][63:40];
  endfunction

  function automatic bit job_has_alt(int j);
    return cases[job_base[j]][64];
  endfunction

  // DIAG_LOAD write during the packet: 1 as its first beat is presented, 2 after beat 19 is
  // taken, 3 as its last beat is presented, 4 after its last beat is taken
  function automatic int write_phase(int j);
    return int'(cases[job_base[j]][67:65]);
  endfunction

  function automatic logic [23:0] write_value(int j);
    return cases[job_base[j]][91:68];
  endfunction

  function automatic logic [191:0] cov_beat(int j, int b);
    return cases[job_base[j] + 1 + b];
  endfunction

  function automatic logic [191:0] chan_beat(int j, int b);
    return cases[job_base[j] + 1 + cov_count(j) + b];
  endfunction

  function automatic logic [191:0] expected_beat(int j, int variant, int b);
    return cases[job_base[j] + 1 + cov_count(j) + chan_count(j) + WGT_BEATS * variant + b];
  endfunction

  task automatic load_cases();
    int words;
    $readmemh(case_file, cases);
    if (cases[0][63:32] !== 32'h4952_4331) fail($sformatf("case file %s missing or malformed", case_file));
    job_count = int'(cases[0][31:0]);
    if (job_count < 1 || job_count > MAX_JOBS) fail($sformatf("case file %s holds %0d jobs", case_file, job_count));
    words = 1;
    for (int j = 0; j < job_count; j++) begin
      job_base[j] = words;
      if (cases[words][111:96] !== 16'(j)) fail($sformatf("case file %s: descriptor of job %0d out of place", case_file, j));
      words += 1 + cov_count(j) + chan_count(j) + WGT_BEATS * (job_has_alt(j) ? 2 : 1);
      if (words > CASE_WORDS) fail("case file larger than the bench's table");
    end
  endtask

  // Clocks

  longint cycle = 0;
  longint reg_cycle = 0;

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("reg_period_ns=%f", reg_period_ns)) begin end
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin end
    if ($value$plusargs("watchdog_us=%f", watchdog_us)) begin end
    if ($value$plusargs("inversion_budget=%d", inversion_budget)) begin end
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h5A5A);
    if (rng_state == 0) rng_state = 1;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(0.37);
    forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk) cycle++;
  always @(posedge clk_reg) reg_cycle++;

  // Inputs change a tenth of a period after the rising edge, so that no input races the
  // edge that samples it, and outputs are read at the falling edge.
  event drive_tick;
  event reg_tick;

  always @(posedge clk) begin
    #(clk_period_ns * 0.1);
    ->drive_tick;
  end

  always @(posedge clk_reg) begin
    #(reg_period_ns * 0.1);
    ->reg_tick;
  end

  // Watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.1f us", watchdog_us));
  end

  // Reset windows
  // A domain enters reset on the second rising edge after its pin falls and leaves on the
  // second after it rises. A transfer may still complete on the entering edge, and none from
  // the next edge up to and including the leaving edge.

  bit comp_quiet = 1'b0;
  bit comp_started = 1'b0;
  bit reg_quiet = 1'b0;
  bit reg_started = 1'b0;
  longint comp_leave_cycle = 0;
  realtime comp_leave_time = 0;
  int reg_reset_count = 0;
  int stream_epoch = 0;
  int reg_abort_epoch = 0;
  event comp_entered;
  event comp_left;
  event reg_left;

  initial begin
    @(posedge clk);
    @(posedge clk);
    comp_quiet = 1'b1;
    comp_started = 1'b1;
    forever begin
      wait (rst_n === 1'b1);
      @(posedge clk);
      @(posedge clk);
      comp_quiet = 1'b0;
      comp_leave_cycle = cycle;
      comp_leave_time = $realtime;
      ->comp_left;
      @(negedge rst_n);
      @(posedge clk);
      @(posedge clk);
      comp_quiet = 1'b1;
      enter_compute_reset();
      ->comp_entered;
    end
  end

  initial begin
    @(posedge clk_reg);
    @(posedge clk_reg);
    reg_quiet = 1'b1;
    reg_started = 1'b1;
    forever begin
      wait (rst_reg_n === 1'b1);
      @(posedge clk_reg);
      @(posedge clk_reg);
      reg_quiet = 1'b0;
      ->reg_left;
      @(negedge rst_reg_n);
      @(posedge clk_reg);
      @(posedge clk_reg);
      reg_quiet = 1'b1;
    end
  end

  // The master drops its request as the register-port reset begins.
  always @(negedge rst_reg_n) begin
    reg_req = 1'b0;
    reg_abort_epoch++;
    reg_reset_count++;
  end

  // Stream state

  int cov_next = 0;
  int chan_next = 0;
  int cov_limit = 0;
  int chan_limit = 0;
  int cov_gap_percent = 0;
  int chan_gap_percent = 0;
  int cov_job = -1;
  int cov_beats_sent = 0;
  int chan_beats_sent = 0;
  bit cov_lag [MAX_JOBS];
  bit chan_lag [MAX_JOBS];
  bit cov_complete [MAX_JOBS];
  bit chan_complete [MAX_JOBS];
  bit restart_pending = 1'b0;
  int cov_pause_job = -1;
  int cov_pause_beat = 0;
  bit cov_paused = 1'b0;
  longint cov_accepted = 0;
  longint chan_accepted = 0;
  longint cov_first_beat_cycle [MAX_JOBS];
  bit load_write_timed [MAX_JOBS];
  longint load_req_cycle [MAX_JOBS];
  longint load_ack_cycle [MAX_JOBS];

  // Output state

  int expected_jobs [$];
  int pair_next = 0;
  int out_beat = 0;
  int out_count = 0;
  int out_since_reset = 0;
  int variant_required [MAX_JOBS];
  bit variant_alive [2];
  longint tlast_cycles [$];
  longint last_sinr_cycle = -1;
  longint prev_sinr_cycle = -1;
  logic [6:4] sticky_model = '0;

  // Register model

  bit reg_lock = 1'b0;
  longint last_req_cycle = 0;
  longint last_ack_cycle = 0;
  int load_writes_pending = 0;
  logic [23:0] load_known = '0;
  int reg_hold_cycles = 0;

  task automatic enter_compute_reset();
    int restart = (cov_next > chan_next ? cov_next : chan_next) + 1;
    stream_epoch++;
    expected_jobs.delete();
    out_beat = 0;
    out_since_reset = 0;
    cov_next = restart;
    chan_next = restart;
    pair_next = restart;
    restart_pending = 1'b1;
    load_known = '0;
    sticky_model = '0;
    last_sinr_cycle = -1;
  endtask

  // Pairing of complete packets in order
  always @(negedge clk) begin
    while (pair_next < job_count && cov_complete[pair_next] && chan_complete[pair_next]) begin
      expected_jobs.push_back(pair_next);
      pair_next++;
    end
  end

  // Covariance source

  // A beat taken on the edge at which the block enters reset is dropped with its packet, so
  // the waits report it as aborted and the source starts again where the reset put it.
  task automatic wait_cov_accept(input int epoch, output bit aborted);
    aborted = 1'b0;
    forever begin
      @(negedge clk);
      if (stream_epoch != epoch) begin
        aborted = 1'b1;
        return;
      end
      if (cov_tready === 1'b1) break;
    end
    @(drive_tick);
    aborted = (stream_epoch != epoch);
  endtask

  task automatic wait_chan_accept(input int epoch, output bit aborted);
    aborted = 1'b0;
    forever begin
      @(negedge clk);
      if (stream_epoch != epoch) begin
        aborted = 1'b1;
        return;
      end
      if (chan_tready === 1'b1) break;
    end
    @(drive_tick);
    aborted = (stream_epoch != epoch);
  endtask

  function automatic bit cov_may_start(int j);
    if (j >= cov_limit || j >= job_count) return 1'b0;
    if (cov_lag[j] && !(j + 1 < job_count && chan_complete[j + 1])) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit chan_may_start(int j);
    if (j >= chan_limit || j >= job_count) return 1'b0;
    if (chan_lag[j] && !(j + 1 < job_count && cov_complete[j + 1])) return 1'b0;
    return 1'b1;
  endfunction

  task automatic start_load_write(logic [23:0] value, int j);
    fork
      begin
        write_load(value);
        load_req_cycle[j] = last_req_cycle;
        load_ack_cycle[j] = last_ack_cycle;
        load_write_timed[j] = 1'b1;
      end
    join_none
  endtask

  initial begin : cov_source
    int j;
    int epoch;
    int count;
    bit aborted;
    forever begin
      while (!cov_may_start(cov_next)) @(drive_tick);
      j = cov_next;
      epoch = stream_epoch;

      // loading in place before the first beat
      if (restart_pending) begin
        restart_pending = 1'b0;
      end else if (!job_has_alt(j)) begin
        while (load_writes_pending != 0) @(drive_tick);
        if (load_known !== job_load(j)) begin
          write_load(job_load(j));
          @(drive_tick);
        end
        if (stream_epoch != epoch) continue;
      end

      cov_job = j;
      count = cov_count(j);
      aborted = 1'b0;
      for (int b = 0; b < count; b++) begin
        if (j == cov_pause_job && b == cov_pause_beat) begin
          cov_tvalid = 1'b0;
          cov_paused = 1'b1;
          while (cov_paused) @(drive_tick);
        end
        if (cov_gap_percent > 0 && chance(cov_gap_percent)) begin
          cov_tvalid = 1'b0;
          repeat (random_range(1, 6)) @(drive_tick);
          if (stream_epoch != epoch) begin
            aborted = 1'b1;
            break;
          end
        end
        cov_tvalid = 1'b1;
        cov_tdata = cov_beat(j, b);
        cov_tlast = (b == count - 1);
        if (b == 0 && write_phase(j) == 1) start_load_write(write_value(j), j);
        if (b == count - 1 && write_phase(j) == 3) start_load_write(write_value(j), j);
        wait_cov_accept(epoch, aborted);
        if (aborted) break;
        cov_accepted++;
        cov_beats_sent = b + 1;
        if (b == 0) cov_first_beat_cycle[j] = cycle;
        if (b == (count < 64 ? count : 64) - 1) begin
          cov_complete[j] = 1'b1;
        end
        if (b == 19 && write_phase(j) == 2) start_load_write(write_value(j), j);
      end
      if (aborted) begin
        @(drive_tick);
        cov_tvalid = 1'b0;
        continue;
      end
      cov_tvalid = 1'b0;
      cov_beats_sent = 0;
      if (write_phase(j) == 4) start_load_write(write_value(j), j);
      cov_next = j + 1;
    end
  end

  // Channel source
  initial begin : chan_source
    int j;
    int epoch;
    int count;
    bit aborted;
    forever begin
      while (!chan_may_start(chan_next)) @(drive_tick);
      j = chan_next;
      epoch = stream_epoch;
      count = chan_count(j);
      aborted = 1'b0;
      for (int b = 0; b < count; b++) begin
        if (chan_gap_percent > 0 && chance(chan_gap_percent)) begin
          chan_tvalid = 1'b0;
          repeat (random_range(1, 6)) @(drive_tick);
          if (stream_epoch != epoch) begin
            aborted = 1'b1;
            break;
          end
        end
        chan_tvalid = 1'b1;
        chan_tdata = chan_beat(j, b);
        chan_tlast = (b == count - 1);
        wait_chan_accept(epoch, aborted);
        if (aborted) break;
        chan_accepted++;
        chan_beats_sent = b + 1;
        if (b == (count < 16 ? count : 16) - 1) begin
          chan_complete[j] = 1'b1;
        end
      end
      if (aborted) begin
        @(drive_tick);
        chan_tvalid = 1'b0;
        continue;
      end
      chan_tvalid = 1'b0;
      chan_beats_sent = 0;
      chan_next = j + 1;
    end
  end

  // Weights sink

  int wgt_mode = 0;
  bit wgt_force_low = 1'b0;
  bit wgt_force_high = 1'b0;
  int wgt_stall_left = 0;
  int wgt_stall_percent = 0;
  int wgt_ready_percent = 100;

  always @(drive_tick) begin
    bit ready;
    if (wgt_stall_left > 0) begin
      wgt_stall_left--;
      ready = 1'b0;
    end else if (wgt_mode == 1 && wgt_stall_percent > 0 && int'(random32() % 1000) < wgt_stall_percent) begin
      wgt_stall_left = random_range(100, 260);
      ready = 1'b0;
    end else if (wgt_mode == 1) begin
      ready = chance(wgt_ready_percent);
    end else begin
      ready = 1'b1;
    end
    if (wgt_force_low) ready = 1'b0;
    if (wgt_force_high) ready = 1'b1;
    wgt_tready = ready;
  end

  // Output check, sampled at the falling edge before the rising edge that takes the beat
  always @(negedge clk) begin
    if (comp_started && !comp_quiet && wgt_tvalid === 1'b1) begin
      int j;
      if (expected_jobs.size() == 0)
        fail($sformatf("wgt_tvalid high with no matrix whose packets were both taken (beat %0d)", out_beat));
      j = expected_jobs[0];
      if (out_beat == 0 && !(cov_complete[j] && chan_complete[j]))
        fail($sformatf("weights of job %0d before its packets were taken whole", j));
      if (wgt_tready === 1'b1) check_beat(j);
    end
  end

  task automatic check_beat(int j);
    logic [191:0] got = wgt_tdata;
    bit any = 1'b0;
    int variants = job_has_alt(j) ? 2 : 1;
    if (out_beat == 0) begin
      variant_alive[0] = (variant_required[j] != 1);
      variant_alive[1] = job_has_alt(j) && (variant_required[j] != 0);

      // A loading write raised after the first beat was taken cannot apply to this packet,
      // and one acknowledged before it must.
      if (job_has_alt(j) && variant_required[j] < 0 && load_write_timed[j]) begin
        if (cov_first_beat_cycle[j] <= load_req_cycle[j]) variant_alive[1] = 1'b0;
        else if (cov_first_beat_cycle[j] > load_ack_cycle[j]) variant_alive[0] = 1'b0;
        $display("job %0d: first beat at cycle %0d, loading write from %0d to %0d",
                 j, cov_first_beat_cycle[j], load_req_cycle[j], load_ack_cycle[j]);
      end
    end
    for (int v = 0; v < variants; v++) begin
      if (variant_alive[v] && got !== expected_beat(j, v, out_beat)) variant_alive[v] = 1'b0;
      any |= variant_alive[v];
    end
    if (!any) begin
      $display("MISMATCH job %0d beat %0d", j, out_beat);
      $display("  got      %048h", got);
      for (int v = 0; v < variants; v++)
        $display("  expected %048h (loading %06h)", expected_beat(j, v, out_beat), v == 0 ? job_load(j) : job_alt_load(j));
      fail($sformatf("wgt_ beat %0d of job %0d differs from the model", out_beat, j));
    end
    if (wgt_tlast !== (out_beat == WGT_BEATS - 1))
      fail($sformatf("wgt_tlast is %0b on beat %0d of job %0d", wgt_tlast, out_beat, j));
    if (out_beat == WGT_BEATS - 1) begin
      logic [3:0] flags = got[3:0];
      void'(expected_jobs.pop_front());
      out_beat = 0;
      out_count++;
      out_since_reset++;
      tlast_cycles.push_back(cycle + 1);
      prev_sinr_cycle = last_sinr_cycle;
      last_sinr_cycle = cycle + 1;
      if (flags[0]) sticky_model[4] = 1'b1;
      if (flags[1]) sticky_model[5] = 1'b1;
      if (flags[3:2] != 0) sticky_model[6] = 1'b1;
    end else begin
      out_beat++;
    end
  endtask

  // Stream rules and reset behaviour at the outputs

  logic         wgt_was_stalled = 1'b0;
  logic [191:0] wgt_held_data;
  logic         wgt_held_last;

  always @(negedge clk) begin
    if (comp_started && comp_quiet) begin
      if (cov_tready !== 1'b0) fail("cov_tready not low while the compute domain is in reset");
      if (chan_tready !== 1'b0) fail("chan_tready not low while the compute domain is in reset");
      if (wgt_tvalid !== 1'b0) fail("wgt_tvalid not low while the compute domain is in reset");
    end
    if (comp_started && !comp_quiet) begin
      if (cov_tready !== 1'b0 && cov_tready !== 1'b1) fail("cov_tready unknown");
      if (chan_tready !== 1'b0 && chan_tready !== 1'b1) fail("chan_tready unknown");
      if (wgt_tvalid !== 1'b0 && wgt_tvalid !== 1'b1) fail("wgt_tvalid unknown");
    end
  end

  always @(negedge clk) begin
    if (comp_started && !comp_quiet && wgt_was_stalled) begin
      assert (wgt_tvalid === 1'b1)
      else fail("wgt_tvalid dropped before its beat was taken");
      assert (wgt_tdata === wgt_held_data && wgt_tlast === wgt_held_last)
      else fail("wgt_tdata or wgt_tlast changed while the beat waited for wgt_tready");
    end
    wgt_was_stalled = comp_started && !comp_quiet && wgt_tvalid === 1'b1 && wgt_tready !== 1'b1;
    wgt_held_data = wgt_tdata;
    wgt_held_last = wgt_tlast;
  end

  property valid_held;
    @(negedge clk) disable iff (comp_quiet || !comp_started || !rst_n)
      (wgt_tvalid && !wgt_tready) |=> wgt_tvalid;
  endproperty
  property data_held;
    @(negedge clk) disable iff (comp_quiet || !comp_started || !rst_n)
      (wgt_tvalid && !wgt_tready) |=> ($stable(wgt_tdata) && $stable(wgt_tlast));
  endproperty
  assert property (valid_held) else fail("wgt_tvalid dropped before its beat was taken");
  assert property (data_held) else fail("wgt_ beat changed while stalled");

  // Register port rules

  logic        reg_ack_seen = 1'b0;
  logic        reg_req_seen = 1'b0;
  logic [31:0] reg_rdata_seen;
  int          acks_this_request = 0;
  realtime     last_ack_rise_time = 0;

  always @(negedge clk_reg) begin
    if (reg_started && reg_quiet && reg_ack !== 1'b0) fail("reg_ack not low while the register port is in reset");
    if (reg_started && !reg_quiet && rst_reg_n === 1'b1) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack unknown");
      if (reg_ack === 1'b1 && !reg_ack_seen) begin
        if (reg_req !== 1'b1) fail("reg_ack rose without a request");
        acks_this_request++;
        last_ack_rise_time = $realtime;
        if (acks_this_request > 1) fail("one request acknowledged twice");
      end
      if (reg_ack === 1'b0 && reg_ack_seen && reg_req !== 1'b0) fail("reg_ack fell while reg_req was still high");
      if (reg_ack === 1'b1 && reg_ack_seen && reg_rdata !== reg_rdata_seen) fail("reg_rdata changed while reg_ack was high");
    end
    if (reg_req === 1'b1 && !reg_req_seen) acks_this_request = 0;
    reg_ack_seen = reg_started && !reg_quiet && reg_ack === 1'b1;
    reg_req_seen = reg_req;
    reg_rdata_seen = reg_rdata;
  end

  // Register master

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int epoch;
    int waited;
    while (reg_lock) @(reg_tick);
    reg_lock = 1'b1;
    done = 1'b0;
    rdata = '0;
    @(reg_tick);
    epoch = reg_abort_epoch;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    last_req_cycle = cycle;

    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (reg_abort_epoch != epoch) begin
        reg_lock = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > 600) fail($sformatf("no reg_ack for the access to address %02h", addr));
    end
    rdata = reg_rdata;
    last_ack_cycle = cycle;
    if (write && rdata !== 32'h0) fail($sformatf("reg_rdata %08h, not zero, after a write", rdata));

    // request held past the acknowledge
    for (int k = 0; k < reg_hold_cycles; k++) begin
      @(negedge clk_reg);
      if (reg_abort_epoch != epoch) break;
      if (reg_ack !== 1'b1) fail($sformatf("reg_ack fell in cycle %0d of a request held %0d cycles past it", k + 1, reg_hold_cycles));
      if (reg_rdata !== rdata) fail("reg_rdata changed while the request was held");
    end

    @(reg_tick);
    if (reg_abort_epoch == epoch) reg_req = 1'b0;
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (reg_abort_epoch != epoch) break;
      if (reg_ack === 1'b0) break;
      waited++;
      if (waited > 600) fail("reg_ack stayed high after the request fell");
    end
    done = (reg_abort_epoch == epoch);
    reg_lock = 1'b0;
  endtask

  task automatic reg_write_word(logic [7:0] addr, logic [31:0] value);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, addr, value, unused, done);
    if (!done) fail($sformatf("write to %02h abandoned by a reset the test did not make", addr));
  endtask

  task automatic reg_read_word(input logic [7:0] addr, output logic [31:0] value);
    bit done;
    reg_access(1'b0, addr, '0, value, done);
    if (!done) fail($sformatf("read of %02h abandoned by a reset the test did not make", addr));
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] got;
    reg_read_word(addr, got);
    if ((got & mask) !== (value & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, addr, got, value, mask));
  endtask

  task automatic write_load(logic [23:0] value);
    load_writes_pending++;
    reg_write_word(ADDR_DIAG_LOAD, {8'h00, value});
    load_known = value;
    load_writes_pending--;
  endtask

  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_outputs(int count, int limit_cycles, string what);
    int waited = 0;
    while (out_count < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit_cycles)
        fail($sformatf("%s: %0d of %0d weight packets after %0d cycles (next covariance job %0d, channel job %0d, pairs %0d)",
                       what, out_count, count, limit_cycles, cov_next, chan_next, pair_next));
    end
  endtask

  task automatic wait_all_done(string what);
    int waited = 0;
    while (cov_next < job_count || chan_next < job_count || pair_next < job_count
           || expected_jobs.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 2000 * job_count) fail($sformatf("%s: outputs still missing", what));
    end
  endtask

  task automatic wait_inputs_idle();
    while (cov_tvalid || chan_tvalid || load_writes_pending != 0) @(posedge clk);
  endtask

  task automatic send_jobs(int last);
    cov_limit = last;
    chan_limit = last;
  endtask

  // Reset drivers

  task automatic pulse_rst_n(real low_cycles);
    @(posedge clk);
    #(clk_period_ns * edge_free_fraction());
    rst_n = 1'b0;
    #(clk_period_ns * low_cycles);
    rst_n = 1'b1;
  endtask

  task automatic pulse_rst_reg_n(real low_cycles);
    @(posedge clk_reg);
    #(reg_period_ns * edge_free_fraction());
    rst_reg_n = 1'b0;
    #(reg_period_ns * low_cycles);
    rst_reg_n = 1'b1;
  endtask

  task automatic wait_compute_left();
    if (rst_n !== 1'b1 || comp_quiet) @(comp_left);
  endtask

  // After a compute reset: reset values, then the loading of the first job and enable
  task automatic restart_after_compute_reset(bit check_values);
    int j;
    wait_compute_left();
    j = cov_next;
    if (check_values) begin
      reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after rst_n");
      reg_expect(ADDR_DONE_COUNT, 32'hFFFF_FFFF, 32'h0, "DONE_COUNT after rst_n");
      reg_expect(ADDR_LAST_CYCLES, 32'hFFFF_FFFF, 32'h0, "LAST_CYCLES after rst_n");
      reg_expect(ADDR_STATUS, 32'h0000_0070, 32'h0, "STATUS sticky bits after rst_n");
    end
    if (j < job_count) write_load(job_load(j));
    reg_write_word(ADDR_CTRL, 32'h1);
  endtask

  // Checks at a quiet moment

  task automatic check_counters(string what);
    logic [31:0] got;
    reg_read_word(ADDR_DONE_COUNT, got);
    if (got !== 32'(out_since_reset))
      fail($sformatf("%s: DONE_COUNT %0d, expected %0d", what, got, out_since_reset));
    if (last_sinr_cycle >= 0) begin
      longint expected;
      reg_read_word(ADDR_LAST_CYCLES, got);
      if (prev_sinr_cycle >= 0 && out_since_reset >= 2) begin
        expected = last_sinr_cycle - prev_sinr_cycle;
        if (longint'(got) != expected)
          fail($sformatf("%s: LAST_CYCLES %0d, expected %0d", what, got, expected));
      end else begin
        expected = last_sinr_cycle - comp_leave_cycle;
        if (longint'(got) < expected - 2 || longint'(got) > expected + 2)
          fail($sformatf("%s: LAST_CYCLES %0d, expected %0d from the end of reset", what, got, expected));
      end
    end
  endtask

  task automatic check_idle_status(string what);
    reg_expect(ADDR_STATUS, STATUS_MASK, {25'h0, sticky_model, 4'h0}, what);
  endtask

  // Runs

  task automatic initial_reset();
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    #(clk_period_ns * 20.3);
    rst_reg_n = 1'b1;
    #(clk_period_ns * 3.1);
    rst_n = 1'b1;
    wait_compute_left();
    if (reg_quiet || rst_reg_n !== 1'b1) @(reg_left);
    @(posedge clk);
  endtask

  task automatic run_workload();
    longint span;
    int jobs = job_count;
    if (jobs < 11) fail("the workload needs at least eleven matrices");
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_write_word(ADDR_CTRL, 32'h1);
    wgt_mode = 0;
    send_jobs(jobs);
    wait_outputs(jobs, 700 * jobs + 2000, "workload");
    span = tlast_cycles[jobs - 1] - tlast_cycles[2];
    $display("FIGURE inversion_cycles %0.1f", real'(span) / real'(jobs - 3));

    // The load of the next matrix overlaps the product, which the 448 of the interface does not
    // show, so the run is held to the tile array's own cycle budget.
    if (real'(span) / real'(jobs - 3) > real'(inversion_budget))
      fail($sformatf("%0.1f cycles per inversion, over the budget of %0d", real'(span) / real'(jobs - 3), inversion_budget));
    for (int k = 1; k < jobs; k++)
      $display("interval %0d: %0d cycles", k, tlast_cycles[k] - tlast_cycles[k - 1]);
    wait_cycles(20);
    check_counters("after the workload");
    check_idle_status("STATUS after the workload");
  endtask

  task automatic run_backpressure();
    int jobs = job_count;
    reg_write_word(ADDR_CTRL, 32'h1);
    cov_gap_percent = 10;
    chan_gap_percent = 10;
    wgt_mode = 1;
    wgt_ready_percent = 60;
    wgt_stall_percent = 2;
    send_jobs(jobs - 1);

    // a stall in the middle of a packet
    while (out_count < 2 || out_beat != 7) @(posedge clk);
    wgt_force_low = 1'b1;
    wait_cycles(random_range(120, 200));
    wgt_force_low = 1'b0;

    // stall the SINR beat itself
    while (out_beat != WGT_BEATS - 1 || !wgt_tvalid) @(posedge clk);
    wgt_force_low = 1'b1;
    wait_cycles(130);
    wgt_force_low = 1'b0;

    wait_outputs(jobs - 1, 1200 * jobs + 4000, "backpressure");

    // the last matrix, with nothing behind it, stalled from its first beat
    wgt_force_low = 1'b1;
    send_jobs(jobs);
    while (!(cov_complete[jobs - 1] && chan_complete[jobs - 1])) @(posedge clk);
    wait_cycles(900);
    if (out_count != jobs - 1) fail("a weight beat was taken while wgt_tready was low");
    if (wgt_tvalid !== 1'b1) fail("wgt_tvalid still low with a finished matrix and wgt_tready low");
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.busy with the last matrix waiting on wgt_tready");
    wgt_force_low = 1'b0;
    wait_cycles(3);
    wgt_force_low = 1'b1;
    wait_cycles(150);
    wgt_force_low = 1'b0;
    wait_outputs(jobs, 3000, "last matrix after a stall");
    wait_cycles(20);
    check_counters("after back-pressure");
    check_idle_status("STATUS after back-pressure");
  endtask

  task automatic run_framing();
    int jobs = job_count;
    reg_write_word(ADDR_CTRL, 32'h1);
    cov_gap_percent = 5;
    chan_gap_percent = 15;
    wgt_mode = 1;
    wgt_ready_percent = 80;
    send_jobs(jobs);
    wait_outputs(jobs, 900 * jobs + 4000, "framing");
    wait_cycles(20);
    check_counters("after framing");
    check_idle_status("STATUS after framing");
    reg_write_word(ADDR_STATUS, 32'h40);
    sticky_model[6] = 1'b0;
    check_idle_status("STATUS after clearing the framing bit");
  endtask

  // One matrix at a time, so that the sticky bits of STATUS are checked and cleared after each
  task automatic run_corners();
    int jobs = job_count;
    reg_write_word(ADDR_CTRL, 32'h1);
    wgt_mode = 1;
    wgt_ready_percent = 90;
    for (int j = 0; j < jobs; j++) begin
      send_jobs(j + 1);
      wait_outputs(j + 1, 4000, "corners");
      wait_cycles(20);
      check_idle_status($sformatf("STATUS after corner job %0d", j));
      if (sticky_model != '0) begin
        reg_write_word(ADDR_STATUS, {25'h0, sticky_model, 4'h0});
        sticky_model = '0;
        check_idle_status($sformatf("STATUS cleared after corner job %0d", j));
      end
    end
    wait_cycles(20);
    check_counters("after the corner cases");
    check_idle_status("STATUS after the corner cases");
  endtask

  // Hold the SINR beat of job j from beat first_beat on, long enough for the next matrix,
  // already loaded, to finish its product and its late saturation.
  task automatic hold_sinr_beat(int j, int first_beat);
    while (out_count < j || out_beat < first_beat || wgt_tvalid !== 1'b1) @(posedge clk);
    wgt_force_low = 1'b1;
    wait_cycles(900);
    if (out_count != j) fail($sformatf("the SINR beat of job %0d was taken while wgt_tready was low", j));
    wgt_force_low = 1'b0;
  endtask

  // Jobs 1, 3 and 4 saturate late and the others do not, so a flag that joins the wrong SINR
  // beat shows as a mismatch of that beat.
  task automatic run_flags_overlap();
    int jobs = job_count;
    if (jobs != 7) fail("the flags_overlap run needs seven jobs");
    reg_write_word(ADDR_CTRL, 32'h1);
    wgt_mode = 0;

    // SINR beat of job 0 at the port, job 1 saturates in its product
    send_jobs(2);
    hold_sinr_beat(0, WGT_BEATS - 1);
    wait_outputs(2, 3000, "flags_overlap jobs 0 and 1");

    // job 2 held four beats early, so that its SINR beat waits outside the output buffer
    send_jobs(4);
    hold_sinr_beat(2, WGT_BEATS - 5);
    wait_outputs(3, 3000, "flags_overlap job 2");

    // job 3 saturates in its SINR and job 4 in its product, behind job 3's held SINR beat
    hold_sinr_beat(3, WGT_BEATS - 1);
    wait_outputs(4, 3000, "flags_overlap job 3");

    // job 4's own late flag must not reach job 5
    send_jobs(6);
    hold_sinr_beat(4, WGT_BEATS - 1);
    send_jobs(jobs);
    wait_outputs(jobs, 6000, "flags_overlap");
    wait_cycles(20);
    check_counters("after the flags overlap");
    check_idle_status("STATUS after the flags overlap");
  endtask

  task automatic run_apart();
    int jobs = job_count;
    reg_write_word(ADDR_CTRL, 32'h1);
    for (int j = 0; j < jobs; j++) begin
      chan_lag[j] = (j < jobs / 2 - 1);
      cov_lag[j] = (j >= jobs / 2) && (j < jobs - 1);
    end
    wgt_mode = 0;
    send_jobs(jobs);
    wait_outputs(jobs, 900 * jobs + 4000, "streams one matrix apart");
    wait_cycles(20);
    check_counters("after streams apart");
    check_idle_status("STATUS after streams apart");
  endtask

  task automatic run_registers();
    logic [31:0] got;
    longint accepted;
    int jobs = job_count;
    if (jobs < 14) fail("the registers run needs fourteen jobs");

    // reset values and the unmapped space
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after reset");
    reg_expect(ADDR_DIAG_LOAD, 32'hFFFF_FFFF, 32'h0, "DIAG_LOAD after reset");
    reg_expect(ADDR_STATUS, STATUS_MASK, 32'h0, "STATUS after reset");
    reg_expect(ADDR_DONE_COUNT, 32'hFFFF_FFFF, 32'h0, "DONE_COUNT after reset");
    reg_expect(ADDR_LAST_CYCLES, 32'hFFFF_FFFF, 32'h0, "LAST_CYCLES after reset");
    for (int k = 0; k < 9; k++) begin
      reg_write_word(UNMAPPED[k], 32'hFFFF_FFFF ^ {24'h0, UNMAPPED[k]});
      reg_expect(UNMAPPED[k], 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end
    reg_write_word(ADDR_ID, 32'h0);
    reg_write_word(ADDR_DONE_COUNT, 32'h1234);
    reg_write_word(ADDR_LAST_CYCLES, 32'h5678);
    reg_write_word(ADDR_STATUS, 32'h0000_000F);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after writes elsewhere");
    reg_expect(ADDR_DIAG_LOAD, 32'hFFFF_FFFF, 32'h0, "DIAG_LOAD after writes elsewhere");
    reg_expect(ADDR_STATUS, STATUS_MASK, 32'h0, "STATUS after writes to its read-only bits");
    reg_expect(ADDR_DONE_COUNT, 32'hFFFF_FFFF, 32'h0, "DONE_COUNT after a write");
    reg_expect(ADDR_LAST_CYCLES, 32'hFFFF_FFFF, 32'h0, "LAST_CYCLES after a write");

    // requests held past the acknowledge, each served once
    for (int hold = 1; hold <= 8; hold++) begin
      reg_hold_cycles = hold;
      reg_write_word(ADDR_DIAG_LOAD, 32'h0040_0000 + hold);
      reg_expect(ADDR_DIAG_LOAD, 32'hFFFF_FFFF, 32'h0040_0000 + hold, "DIAG_LOAD written with a held request");
      reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID read with a held request");
    end
    reg_hold_cycles = 0;

    reg_write_word(ADDR_DIAG_LOAD, 32'h0012_3456);
    reg_expect(ADDR_DIAG_LOAD, 32'hFFFF_FFFF, 32'h0012_3456, "DIAG_LOAD read back");
    load_known = 24'h12_3456;

    // job 0 waits while CTRL.enable is 0
    wgt_mode = 0;
    send_jobs(1);
    while (!cov_tvalid || load_writes_pending != 0) @(posedge clk);
    accepted = cov_accepted;
    wait_cycles(400);
    if (cov_accepted != accepted) fail("a covariance beat was taken while CTRL.enable was 0");
    reg_write_word(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL read back");
    wait_outputs(1, 2000, "job 0 after enable");

    // a packet part way in counts as busy (job 1 paused at beat 30)
    cov_pause_job = 1;
    cov_pause_beat = 30;
    send_jobs(2);
    while (!cov_paused) @(posedge clk);
    wait_cycles(100);
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.busy with a covariance packet part way in");
    cov_paused = 1'b0;

    // loading written in each phase of a packet (jobs 1 to 5)
    send_jobs(6);
    wait_outputs(6, 6000, "loading in each phase");
    wait_inputs_idle();
    reg_expect(ADDR_DIAG_LOAD, 32'hFFFF_FFFF, {8'h0, write_value(5)}, "DIAG_LOAD after the phase writes");
    check_counters("after the loading phases");
    check_idle_status("STATUS after an early tlast");
    reg_write_word(ADDR_STATUS, 32'h40);
    sticky_model[6] = 1'b0;
    check_idle_status("STATUS after clearing framing");

    // CTRL.enable cleared in the middle of job 6 lets it finish and holds job 7
    send_jobs(7);
    while (!(cov_job == 6 && cov_beats_sent >= 20)) @(posedge clk);
    reg_write_word(ADDR_CTRL, 32'h0);
    begin
      int waited = 0;
      while (!cov_complete[6]) begin
        @(posedge clk);
        waited++;
        if (waited > 2000) fail("job 6 did not finish after CTRL.enable was cleared mid-packet");
      end
    end
    send_jobs(8);
    while (!(cov_job == 7 && cov_tvalid)) @(posedge clk);
    accepted = cov_accepted;
    wait_cycles(500);
    if (cov_accepted != accepted) fail("a new covariance packet was taken after CTRL.enable was cleared");
    reg_write_word(ADDR_CTRL, 32'h1);
    wait_outputs(8, 4000, "jobs 6 and 7");
    wait_cycles(20);
    check_counters("after the enable test");

    // sticky bits, one job each, and write-one-to-clear
    send_jobs(9);
    wait_outputs(9, 3000, "pivot job");
    wait_cycles(20);
    check_idle_status("STATUS after a pivot flag");
    reg_write_word(ADDR_STATUS, 32'h10);
    sticky_model[4] = 1'b0;
    check_idle_status("STATUS after clearing the pivot bit");
    reg_write_word(ADDR_STATUS, 32'h0);
    check_idle_status("STATUS after writing zero");
    reg_write_word(ADDR_STATUS, 32'h20);
    sticky_model[5] = 1'b0;
    check_idle_status("STATUS after clearing the saturation bit");
    send_jobs(10);
    wait_outputs(10, 3000, "saturation job");
    wait_cycles(20);
    check_idle_status("STATUS after a saturation flag");
    send_jobs(11);
    wait_outputs(11, 3000, "framing job");
    wait_cycles(20);
    check_idle_status("STATUS with saturation and framing");
    reg_write_word(ADDR_STATUS, 32'h0F);
    check_idle_status("STATUS after writing ones to read-only bits");
    reg_write_word(ADDR_STATUS, 32'h60);
    sticky_model[6:5] = '0;
    check_idle_status("STATUS after clearing both");
    check_counters("after the sticky bits");

    // two matrices held by wgt_tready low fill both sets
    wgt_force_low = 1'b1;
    send_jobs(13);
    while (!(cov_complete[12] && chan_complete[12])) @(posedge clk);
    wait_cycles(800);
    reg_read_word(ADDR_STATUS, got);
    if (got[0] !== 1'b1) fail($sformatf("STATUS %08h: busy not set with two matrices held", got));
    if (got[2:1] !== 2'd2) fail($sformatf("STATUS %08h: sets is not 2 with two matrices held", got));
    reg_expect(ADDR_DONE_COUNT, 32'hFFFF_FFFF, 32'(out_since_reset), "DONE_COUNT while held");
    wgt_force_low = 1'b0;
    wait_outputs(13, 4000, "held matrices");
    wait_cycles(20);
    check_counters("after the held matrices");
    check_idle_status("STATUS after the held matrices");

    // job 13 ends late and pauses in its dropped beats until its weights have left
    cov_pause_job = 13;
    cov_pause_beat = 100;
    send_jobs(14);
    wait_outputs(14, 4000, "matrix of a packet still dropping beats");
    wait_cycles(20);
    if (!cov_paused) fail("job 13's source is not paused in its dropped beats");
    reg_read_word(ADDR_STATUS, got);
    if (got[0] !== 1'b1) fail($sformatf("STATUS %08h: busy not set while extra beats are dropped", got));
    if (got[2:1] !== 2'd0) fail($sformatf("STATUS %08h: sets not 0 after the only matrix has left", got));
    cov_paused = 1'b0;
    while (cov_next < 14) @(posedge clk);
    wait_cycles(20);
    check_counters("at the end");
    check_idle_status("STATUS at the end");
  endtask

  task automatic run_reset_compute();
    int iterations = 0;
    reg_write_word(ADDR_CTRL, 32'h1);
    cov_gap_percent = 5;
    chan_gap_percent = 5;
    wgt_mode = 1;
    wgt_ready_percent = 70;
    wgt_stall_percent = 3;
    send_jobs(job_count);
    while (iterations < 6 && cov_next + 4 < job_count) begin
      bit pending = iterations % 2 == 0;
      chan_lag[cov_next + 1] = (iterations % 3 == 1);

      // traffic, then a reset with the weights stalled part way through a packet
      wait_cycles(random_range(300, 1400));
      if (iterations % 2 == 1) begin
        int waited = 0;
        while (!(out_beat >= 2 && out_beat <= 14) && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        wgt_force_low = 1'b1;
        wait_cycles(random_range(1, 40));
      end

      // sources hold beats through the reset, so that a transfer in it would show
      fork
        pulse_rst_n(real'(random_range(16, 40)));
      join_none
      @(comp_entered);
      wgt_force_low = 1'b0;
      wgt_force_high = 1'b1;
      if (pending) begin
        // a request that waits across the reset is served once it ends
        write_load(job_load(cov_next));
        if (last_ack_rise_time <= comp_leave_time || comp_quiet)
          fail("register request served while the compute domain was in reset");
      end
      wait_compute_left();
      wgt_force_high = 1'b0;
      if (!pending) begin
        // a request in the first register cycle after the reset
        write_load(job_load(cov_next));
      end
      reg_expect(ADDR_DIAG_LOAD, 32'hFFFF_FFFF, {8'h0, job_load(cov_next)}, "DIAG_LOAD written across rst_n");
      reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after rst_n");
      reg_expect(ADDR_DONE_COUNT, 32'hFFFF_FFFF, 32'h0, "DONE_COUNT after rst_n");
      reg_expect(ADDR_LAST_CYCLES, 32'hFFFF_FFFF, 32'h0, "LAST_CYCLES after rst_n");
      reg_expect(ADDR_STATUS, 32'h70, 32'h0, "STATUS sticky bits after rst_n");
      reg_write_word(ADDR_CTRL, 32'h1);
      iterations++;
    end
    wait_all_done("after the compute resets");
    wait_cycles(20);
    check_counters("after the compute resets");
    check_idle_status("STATUS after the compute resets");
    $display("compute resets: %0d, weight packets checked: %0d", iterations, out_count);
  endtask

  // A register-port reset at a given register cycle of a transfer
  task automatic interrupted_access(bit write, logic [7:0] addr, logic [31:0] value,
                                    int offset, real low_cycles, output bit done);
    logic [31:0] unused;
    fork
      begin
        reg_access(write, addr, value, unused, done);
      end
      begin
        @(posedge reg_req);
        repeat (offset) @(posedge clk_reg);
        #(reg_period_ns * edge_free_fraction());
        rst_reg_n = 1'b0;
        #(reg_period_ns * low_cycles);
        rst_reg_n = 1'b1;
      end
    join
  endtask

  // The first register cycle after the register-port reset ends
  task automatic access_at_reg_leave(output logic [31:0] value);
    bit done;
    if (!(rst_reg_n === 1'b1)) wait (rst_reg_n === 1'b1);
    @(posedge clk_reg);
    @(posedge clk_reg);
    reg_access(1'b0, ADDR_ID, '0, value, done);
    if (!done) fail("access after the register-port reset abandoned");
  endtask

  task automatic run_reset_reg();
    logic [31:0] got;
    int transfer_cycles;
    longint start;
    int base_jobs = 8;
    bit done;
    reg_write_word(ADDR_CTRL, 32'h1);

    // length of an undisturbed transfer in register cycles
    start = reg_cycle;
    reg_read_word(ADDR_ID, got);
    transfer_cycles = int'(reg_cycle - start) + 2;
    $display("register transfer: %0d register cycles", transfer_cycles);

    // resets at every cycle of a transfer while the streams run
    write_load(job_load(0));
    cov_gap_percent = 5;
    wgt_mode = 1;
    wgt_ready_percent = 85;
    send_jobs(base_jobs);
    for (int offset = 0; offset <= transfer_cycles; offset++) begin
      case (offset % 3)
        0: interrupted_access(1'b0, ADDR_ID, '0, offset, 4.0, done);
        1: interrupted_access(1'b1, ADDR_DIAG_LOAD, {8'h0, job_load(0)}, offset, 4.0 + real'(offset % 4), done);
        default: interrupted_access(1'b0, ADDR_STATUS, '0, offset, 4.0, done);
      endcase
      access_at_reg_leave(got);
      if (got !== ID_VALUE) fail($sformatf("ID reads %08h after a register-port reset", got));
      if (random_range(0, 1) == 1) wait_cycles(random_range(10, 200));
    end
    wait_outputs(base_jobs, 1000 * base_jobs + 4000, "traffic across register-port resets");
    wait_cycles(20);
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL across register-port resets");
    check_counters("after register-port resets");

    // a loading write cut by the reset has taken effect or not, and the next matrix agrees
    for (int j = base_jobs; j < job_count; j++) begin
      int offset = ((j - base_jobs) * transfer_cycles) / (job_count - base_jobs);
      logic [31:0] load;
      write_load(job_load(j));
      interrupted_access(1'b1, ADDR_DIAG_LOAD, {8'h0, job_alt_load(j)}, offset, 4.0, done);
      access_at_reg_leave(got);
      if (got !== ID_VALUE) fail($sformatf("ID reads %08h after a register-port reset", got));
      reg_read_word(ADDR_DIAG_LOAD, load);
      if (load === {8'h0, job_load(j)}) variant_required[j] = 0;
      else if (load === {8'h0, job_alt_load(j)}) variant_required[j] = 1;
      else fail($sformatf("DIAG_LOAD %08h is neither the old nor the interrupted value", load));
      $display("write cut at register cycle %0d: %s", offset, variant_required[j] == 1 ? "taken" : "not taken");
      load_known = load[23:0];
      send_jobs(j + 1);
      wait_outputs(j + 1, 3000, "matrix after a cut loading write");
    end
    wait_cycles(20);
    check_counters("at the end");
    check_idle_status("STATUS at the end");
  endtask

  // Background register traffic whose results do not depend on timing
  bit background_on = 1'b0;

  task automatic background_registers();
    logic [31:0] got;
    bit done;
    while (background_on) begin
      int kind = random_range(0, 5);
      case (kind)
        0: begin
          reg_access(1'b0, ADDR_ID, '0, got, done);
          if (done && got !== ID_VALUE) fail($sformatf("ID reads %08h", got));
        end
        1: begin
          reg_access(1'b0, 8'(random_range(6, 255)), '0, got, done);
          if (done && got !== 32'h0) fail($sformatf("unmapped address reads %08h", got));
        end
        2: reg_access(1'b1, ADDR_DIAG_LOAD, {8'h0, job_load(0)}, got, done);
        3: reg_access(1'b1, ADDR_STATUS, 32'h70, got, done);
        default: reg_access(1'b0, 8'(random_range(1, 5)), '0, got, done);
      endcase
      repeat (random_range(0, 8)) @(posedge clk_reg);
    end
  endtask

  task automatic run_reset_min();
    logic [31:0] got;
    int transfer_cycles;
    longint start;
    bit done;
    reg_write_word(ADDR_CTRL, 32'h1);
    cov_gap_percent = 8;
    chan_gap_percent = 8;
    wgt_mode = 1;
    wgt_ready_percent = 75;
    wgt_stall_percent = 2;
    write_load(job_load(0));
    send_jobs(job_count);

    // from a random state: random traffic for a random time, then one or both resets
    for (int iteration = 0; iteration < 6 && cov_next + 4 < job_count; iteration++) begin
      int kind = iteration % 3;
      bit compute = kind != 1;
      int reg_resets = reg_reset_count;
      background_on = 1'b1;
      fork
        background_registers();
      join_none
      wait_cycles(random_range(200, 2000));
      if (chance(60)) begin
        wgt_force_low = 1'b1;
        wait_cycles(random_range(1, 30));
      end
      if (kind == 0) begin
        fork
          pulse_rst_n(16.0);
        join_none
      end else if (kind == 1) begin
        fork
          pulse_rst_reg_n(4.0);
        join_none
      end else begin
        fork
          pulse_rst_n(16.0);
          begin
            #(clk_period_ns * real'(random_range(0, 12)));
            pulse_rst_reg_n(4.0);
          end
        join_none
      end
      if (compute) @(comp_entered);
      else @(negedge rst_reg_n);
      background_on = 1'b0;
      wgt_force_low = 1'b0;
      if (kind != 0) begin
        while (reg_reset_count == reg_resets) @(posedge clk_reg);
        if (rst_reg_n !== 1'b1) wait (rst_reg_n === 1'b1);
        access_at_reg_leave(got);
        if (got !== ID_VALUE) fail($sformatf("ID reads %08h in the first cycle after rst_reg_n", got));
      end
      if (compute) begin
        wait_compute_left();
        restart_after_compute_reset(1'b1);
      end else begin
        reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after rst_reg_n alone");
        reg_expect(ADDR_DIAG_LOAD, 32'hFFFF_FFFF, {8'h0, job_load(0)}, "DIAG_LOAD after rst_reg_n alone");
      end
      $display("reset %0d (%s) at cycle %0d", iteration, kind == 0 ? "rst_n" : kind == 1 ? "rst_reg_n" : "both", cycle);
    end
    background_on = 1'b0;

    // rst_n of minimum length at every register cycle of a transfer
    while (reg_lock) @(posedge clk_reg);
    start = reg_cycle;
    reg_read_word(ADDR_ID, got);
    transfer_cycles = int'(reg_cycle - start) + 2;
    for (int offset = 0; offset <= transfer_cycles && cov_next + 2 < job_count; offset += 2) begin
      logic [31:0] value;
      fork
        begin
          reg_access(1'b1, ADDR_DIAG_LOAD, 32'h0033_3333, value, done);
          if (!done) fail("write across rst_n abandoned");
        end
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk_reg);
          #(reg_period_ns * edge_free_fraction());
          rst_n = 1'b0;
          #(clk_period_ns * 16.0);
          rst_n = 1'b1;
        end
      join
      wait_compute_left();
      reg_read_word(ADDR_DIAG_LOAD, value);
      if (value !== 32'h0 && value !== 32'h0033_3333)
        fail($sformatf("DIAG_LOAD %08h after a write cut by rst_n", value));
      restart_after_compute_reset(1'b0);
    end

    wait_all_done("after the minimum resets");
    wait_cycles(20);
    check_counters("after the minimum resets");
    check_idle_status("STATUS after the minimum resets");
    $display("weight packets checked: %0d", out_count);
  endtask

  // Main

  initial begin
    for (int j = 0; j < MAX_JOBS; j++) begin
      variant_required[j] = -1;
      cov_lag[j] = 1'b0;
      chan_lag[j] = 1'b0;
      cov_complete[j] = 1'b0;
      chan_complete[j] = 1'b0;
      load_write_timed[j] = 1'b0;
    end
    #0;
    if (!$value$plusargs("cases=%s", case_file)) case_file = {"tests/cases/", test_name, ".hex"};
    load_cases();
    $display("test %s, seed %0d, clk %0.3f ns, clk_reg %0.3f ns, %0d jobs from %s",
             test_name, seed, clk_period_ns, reg_period_ns, job_count, case_file);
    initial_reset();

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "framing": run_framing();
      "corners": run_corners();
      "flags_overlap": run_flags_overlap();
      "apart": run_apart();
      "registers": run_registers();
      "reset_compute": run_reset_compute();
      "reset_reg": run_reset_reg();
      "reset_min": run_reset_min();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (out_count == 0) fail("no weight packet was checked");
    $display("%s: %0d weight packets matched the model, %0d covariance and %0d channel beats sent",
             test_name, out_count, cov_accepted, chan_accepted);
    $display("BENCH PASS");
    $finish;
  end

endmodule
