// Four-state check that biela_irc leaves its minimum-length resets with no unknown control output
`timescale 1ns / 1ps

module biela_irc_reset_tb;

  localparam real CLK_NS = 1.176;
  localparam real REG_NS = 5.0;
  localparam int CHECK_CYCLES = 600;

  logic         clk = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_n = 1'b1;
  logic         rst_reg_n = 1'b1;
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

  biela_irc dut (.*);

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #0.41;
    forever #(REG_NS / 2.0) clk_reg = ~clk_reg;
  end

  // Checks from the end of each reset

  bit compute_checked = 1'b0;
  bit register_checked = 1'b0;
  int bad = 0;
  int compute_samples = 0;
  int register_samples = 0;

  always @(negedge clk) begin
    if (compute_checked) begin
      compute_samples++;
      if ($isunknown({cov_tready, chan_tready, wgt_tvalid, wgt_tlast})) begin
        bad++;
        if (bad <= 10)
          $display("unknown at %0.3f ns: cov_tready %b chan_tready %b wgt_tvalid %b wgt_tlast %b",
                   $realtime, cov_tready, chan_tready, wgt_tvalid, wgt_tlast);
      end
    end
  end

  always @(negedge clk_reg) begin
    if (register_checked) begin
      register_samples++;
      if ($isunknown(reg_ack)) begin
        bad++;
        if (bad <= 10) $display("unknown at %0.3f ns: reg_ack %b", $realtime, reg_ack);
      end
    end
  end

  // Register access, four-phase
  task automatic register_write(logic [7:0] addr, logic [31:0] value);
    @(posedge clk_reg);
    #(REG_NS * 0.1);
    reg_write = 1'b1;
    reg_addr = addr;
    reg_wdata = value;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge clk_reg);
    #(REG_NS * 0.1);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  // Both resets at their minimum lengths, from an unknown start
  initial begin
    repeat (5) @(posedge clk);
    #(CLK_NS * 0.3);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      #(CLK_NS * 16.0) rst_n = 1'b1;
      #(REG_NS * 4.0) rst_reg_n = 1'b1;
    join
  end

  initial begin
    wait (rst_reg_n === 1'b0);
    wait (rst_reg_n === 1'b1);
    @(posedge clk_reg);
    @(posedge clk_reg);
    register_checked = 1'b1;
  end

  initial begin
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    @(posedge clk);
    @(posedge clk);
    compute_checked = 1'b1;

    // some traffic, so that the handshakes move
    fork
      register_write(8'h02, 32'h003C_0000);
      begin
        repeat (3) @(posedge clk);
        #(CLK_NS * 0.1);
        chan_tvalid = 1'b1;
        for (int b = 0; b < 16; b++) begin
          chan_tdata = {4{24'h3F8000, 24'(b)}};
          chan_tlast = (b == 15);
          do @(posedge clk); while (chan_tready !== 1'b1);
          #(CLK_NS * 0.1);
        end
        chan_tvalid = 1'b0;
      end
    join
    register_write(8'h01, 32'h1);
    #(CLK_NS * 0.1);
    cov_tvalid = 1'b1;
    wgt_tready = 1'b1;
    for (int b = 0; b < 64; b++) begin
      cov_tdata = (b % 5 == 0) ? {4{48'h3F8000_000000}} : '0;
      cov_tlast = (b == 63);
      do @(posedge clk); while (cov_tready !== 1'b1);
      #(CLK_NS * 0.1);
    end
    cov_tvalid = 1'b0;

    while (compute_samples < CHECK_CYCLES) @(posedge clk);
    if (register_samples < 50) begin
      $display("RESET XPROP FAIL: only %0d register-clock samples", register_samples);
      $error("too few samples");
    end else if (bad != 0) begin
      $display("RESET XPROP FAIL: %0d unknown control outputs after reset", bad);
      $error("unknown control outputs after reset");
    end else begin
      $display("RESET XPROP PASS: %0d clk and %0d clk_reg samples, every control output known",
               compute_samples, register_samples);
    end
    $finish;
  end

  // A hung handshake ends the run.
  initial begin
    #(CLK_NS * 20000.0);
    $display("RESET XPROP FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
