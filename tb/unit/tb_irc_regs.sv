// Unit testbench of the register port: four-phase requests at unrelated clock periods, with both resets at random times
`timescale 1ps / 1ps

module tb_irc_regs;

  localparam int REQUESTS = 1500;
  localparam int MAX_REQUESTS = REQUESTS + 8;

  int clk_period;
  int clk_reg_period;
  int register_reset_cycles;
  int compute_reset_cycles;

  logic        clk = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_pin_n = 1'b0;
  logic        rst_reg_pin_n = 1'b0;
  logic        rst_n;
  logic        rst_reg_n;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        ctrl_enable;
  logic [23:0] diag_load;
  logic        stat_busy = 1'b0;
  logic [1:0]  stat_sets = '0;
  logic        evt_done = 1'b0;
  logic [3:0]  evt_flags = '0;

  initial begin
    // Periods from clk_reg twice as fast as clk to a ratio of almost nine the
    // other way. Each reset is at least its minimum length and at least as
    // long as the port needs at these periods.
    clk_period = 2 * $urandom_range(400, 1250);
    case ($urandom_range(0, 3))
      0: clk_reg_period = 2 * $urandom_range(clk_period / 4, clk_period / 2);
      1: clk_reg_period = 2 * $urandom_range(clk_period / 2, clk_period * 3 / 4);
      default: clk_reg_period = 2 * $urandom_range(clk_period / 2 < 1250 ? 1250 : clk_period / 2, 3500);
    endcase
    register_reset_cycles = 4 * ((clk_period + clk_reg_period - 1) / clk_reg_period);
    compute_reset_cycles = 3 * clk_reg_period / clk_period + 4;
    if (compute_reset_cycles < 16) compute_reset_cycles = 16;

    // The specified clocks and minimum reset lengths, on request
    if ($test$plusargs("nominal")) begin
      clk_period = 1176;
      clk_reg_period = 5000;
      compute_reset_cycles = 16;
      register_reset_cycles = 4;
    end
    $display("tb_irc_regs: clk %0d ps, clk_reg %0d ps, resets %0d and %0d cycles", clk_period, clk_reg_period, compute_reset_cycles, register_reset_cycles);
    #($urandom_range(0, 5000));
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    #($urandom_range(0, 5000));
    forever #(clk_reg_period / 2) clk_reg = ~clk_reg;
  end

  irc_reset_sync u_rst_sync (.clk (clk), .rst_async_n (rst_pin_n), .rst_sync_n (rst_n));
  irc_reset_sync u_rst_reg_sync (.clk (clk_reg), .rst_async_n (rst_reg_pin_n), .rst_sync_n (rst_reg_n));

  irc_regs dut (.*);

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // Requests, by the order in which the front end took them
  bit          request_write [MAX_REQUESTS];
  logic [7:0]  request_addr [MAX_REQUESTS];
  logic [31:0] request_wdata [MAX_REQUESTS];
  int          served [MAX_REQUESTS];
  logic [31:0] served_rdata [MAX_REQUESTS];
  bit          acknowledged [MAX_REQUESTS];
  int          served_epoch [MAX_REQUESTS];
  int          reset_epoch = 0;
  int          issued = 0;
  int          taken = -1;

  // Reference of the register file, stepped on every clk edge
  logic        model_enable;
  logic [23:0] model_diag_load;
  logic [3:0]  model_sticky;
  logic [31:0] model_done_count;
  logic [31:0] model_last_cycles;
  logic [31:0] model_cycles;

  function automatic logic [31:0] model_read(logic [7:0] addr);
    case (addr)
      8'h00: return 32'h4952_4301;
      8'h01: return {31'd0, model_enable};
      8'h02: return {8'd0, model_diag_load};
      8'h03: return {24'd0, model_sticky, 1'b0, stat_sets, stat_busy};
      8'h04: return model_done_count;
      8'h05: return model_last_cycles;
      default: return '0;
    endcase
  endfunction

  bit model_valid = 1'b0;

  always @(posedge clk) begin
    if (rst_n && model_valid) begin
      if (ctrl_enable !== model_enable) fail("CTRL.enable differs from the reference");
      if (diag_load !== model_diag_load) fail("DIAG_LOAD differs from the reference");
    end

    if (!rst_n) begin
      model_enable = 1'b0;
      model_diag_load = '0;
      model_sticky = '0;
      model_done_count = '0;
      model_last_cycles = '0;
      model_cycles = '0;
      model_valid = 1'b1;
      reset_epoch++;
      if (dut.access) fail("access during compute reset");
    end else if (model_valid) begin
      logic [3:0] clear;
      clear = '0;
      if (dut.access) begin
        if (taken < 0) begin
          fail("access with no request taken");
        end else begin
          if (dut.cross_write !== request_write[taken] || dut.cross_addr !== request_addr[taken]
              || (request_write[taken] && dut.cross_wdata !== request_wdata[taken][23:0])) begin
            fail($sformatf("request %0d reached the clk side changed", taken));
          end
          if (served[taken] > 0 && served_epoch[taken] == reset_epoch) fail($sformatf("request %0d served twice with no compute reset between", taken));
          served[taken]++;
          served_epoch[taken] = reset_epoch;
          if (acknowledged[taken]) fail($sformatf("request %0d served again after its acknowledge", taken));
          served_rdata[taken] = request_write[taken] ? '0 : model_read(request_addr[taken]);
          if (request_write[taken]) begin
            case (request_addr[taken])
              8'h01: model_enable = request_wdata[taken][0];
              8'h02: model_diag_load = request_wdata[taken][23:0];
              8'h03: clear = request_wdata[taken][7:4];
              default: ;
            endcase
          end
        end
      end
      model_sticky = (model_sticky & ~clear)
                     | (evt_done ? {evt_flags[3], evt_flags[3] | evt_flags[2], evt_flags[1], evt_flags[0]} : 4'b0000);
      if (evt_done) begin
        model_done_count = model_done_count + 1;
        model_last_cycles = model_cycles;
        model_cycles = 1;
      end else begin
        model_cycles = model_cycles + 1;
      end
    end
  end

  // The front end takes a request
  always @(posedge clk_reg) begin
    if (rst_reg_n && dut.u_frontend.start) begin
      taken = issued - 1;
    end
  end

  // Status inputs and events, changed just after each clk edge
  always @(posedge clk) begin
    #10;
    stat_busy = 1'($urandom_range(0, 1));
    stat_sets = 2'($urandom_range(0, 2));
    evt_done = ($urandom_range(0, 29) == 0);
    evt_flags = 4'($urandom);
  end

  // Resets at random times, often at their minimum length
  bit reset_activity = 1'b0;
  int compute_resets = 0;
  int register_resets = 0;
  int both_resets = 0;

  task automatic pulse_compute_reset();
    rst_pin_n = 1'b0;
    compute_resets++;
    if ($urandom_range(0, 1)) #(compute_reset_cycles * clk_period);
    else #((compute_reset_cycles + $urandom_range(0, 20)) * clk_period + $urandom_range(0, clk_period));
    rst_pin_n = 1'b1;
  endtask

  task automatic pulse_register_reset();
    rst_reg_pin_n = 1'b0;
    register_resets++;
    if ($urandom_range(0, 1)) #(register_reset_cycles * clk_reg_period);
    else #((register_reset_cycles + $urandom_range(0, 6)) * clk_reg_period + $urandom_range(0, clk_reg_period));
    rst_reg_pin_n = 1'b1;
  endtask

  initial begin
    wait (reset_activity);
    forever begin
      #($urandom_range(10, 300) * 1000);
      case ($urandom_range(0, 2))
        0: pulse_compute_reset();
        1: pulse_register_reset();
        default: begin
          both_resets++;
          fork
            pulse_compute_reset();
            begin
              #($urandom_range(0, 20000));
              pulse_register_reset();
            end
          join
        end
      endcase
    end
  end

  // Master
  // It drives its outputs a little after a clk_reg edge and drops its request
  // during a reset of its domain, as the port requires.
  int acked = 0;
  int abandoned = 0;
  int first_cycle_requests = 0;

  task automatic master_step();
    #($urandom_range(100, clk_reg_period / 4));
  endtask

  initial begin
    int id;
    int wait_cycles;
    bit cut;

    // Power-on reset from a random state, both domains at their minimum
    #(2 * clk_reg_period);
    fork
      pulse_compute_reset();
      pulse_register_reset();
    join
    wait (rst_n && rst_reg_n);
    reset_activity = 1'b1;

    for (int r = 0; r < REQUESTS; r++) begin
      // Next request at once, after a gap, or in the first cycle after a reset
      if (!rst_reg_n || !rst_reg_pin_n) begin
        while (!rst_reg_n || !rst_reg_pin_n) @(posedge clk_reg);
        first_cycle_requests++;
      end else if (r == 0 || $urandom_range(0, 1)) begin
        repeat ($urandom_range(1, 3)) @(posedge clk_reg);
      end
      master_step();

      id = issued;
      case ($urandom_range(0, 5))
        0: reg_addr = 8'h01;
        1: reg_addr = 8'h02;
        2: reg_addr = 8'h03;
        3: reg_addr = 8'($urandom_range(0, 5));
        4: reg_addr = 8'($urandom_range(0, 5));
        default: reg_addr = 8'($urandom);
      endcase
      reg_write = 1'($urandom_range(0, 1));
      reg_wdata = $urandom;
      request_write[id] = reg_write;
      request_addr[id] = reg_addr;
      request_wdata[id] = reg_wdata;
      served[id] = 0;
      acknowledged[id] = 1'b0;
      issued++;
      reg_req = 1'b1;

      // Wait for the acknowledge, or drop the request in a reset of this domain
      cut = 1'b0;
      wait_cycles = 0;
      forever begin
        @(posedge clk_reg);
        if (!rst_reg_pin_n || !rst_reg_n) begin
          cut = 1'b1;
          break;
        end
        if (reg_ack) break;
        wait_cycles++;
        if (wait_cycles > 400) begin
          fail($sformatf("request %0d not acknowledged", id));
          break;
        end
      end


      if (cut) begin
        master_step();
        reg_req = 1'b0;
        abandoned++;
        continue;
      end

      if (reg_ack) begin
        acked++;
        acknowledged[id] = 1'b1;
        if (served[id] == 0) fail($sformatf("request %0d acknowledged without an access", id));
        if (reg_rdata !== served_rdata[id]) fail($sformatf("request %0d (addr %h write %0d) read %h, expected %h", id, request_addr[id], request_write[id], reg_rdata, served_rdata[id]));
      end

      master_step();
      reg_req = 1'b0;
      reg_write = 1'($urandom_range(0, 1));
      reg_addr = 8'($urandom);
      reg_wdata = $urandom;

      wait_cycles = 0;
      forever begin
        @(posedge clk_reg);
        if (!reg_ack) break;
        wait_cycles++;
        if (wait_cycles > 400) begin
          fail($sformatf("acknowledge of request %0d stuck high", id));
          break;
        end
      end
    end

    $display("coverage: %0d requests acknowledged, %0d abandoned, %0d compute resets, %0d register resets, %0d both, %0d requests in the first cycle after a register reset",
             acked, abandoned, compute_resets, register_resets, both_resets, first_cycle_requests);
    if (abandoned == 0 || compute_resets == 0 || register_resets == 0 || both_resets == 0) fail("a reset case was not reached");
    if (errors == 0) $display("PASS tb_irc_regs");
    else $display("FAIL tb_irc_regs: %0d errors", errors);
    $finish;
  end

  // Acknowledge during a register-domain reset
  always @(posedge clk_reg) begin
    #1;
    if (!rst_reg_n && reg_ack) fail("reg_ack high during the register reset");
  end

  // Watchdog
  initial begin
    #(64'd4_000_000_000);
    fail("timeout");
    $display("FAIL tb_irc_regs: %0d errors", errors);
    $finish;
  end

endmodule
