// Unit testbench of the covariance buffer: each SRAM on its own, read data two cycles after the request
`timescale 1ps / 1ps

module tb_irc_cov_buffer;

  logic             clk = 1'b0;
  logic [3:0]       wr_en = '0;
  logic [3:0][6:0]  wr_addr = '0;
  logic [3:0][63:0] wr_data = '0;
  logic [3:0]       rd_en = '0;
  logic [3:0][6:0]  rd_addr = '0;
  logic [3:0][63:0] rd_data;
  logic [63:0]      reference [4][128];
  bit               written [4][128];
  logic [3:0]       expect_valid [2];
  logic [3:0][63:0] expect_data [2];
  int               errors = 0;
  int               checks = 0;

  always #500 clk = ~clk;

  irc_cov_buffer dut (.*);

  initial begin
    $display("tb_irc_cov_buffer: seed %0d", $urandom);
    for (int s = 0; s < 4; s++) for (int r = 0; r < 128; r++) written[s][r] = 1'b0;
    for (int t = 0; t < 2; t++) expect_valid[t] = '0;

    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);

      // Check the reads presented two cycles ago
      for (int s = 0; s < 4; s++) begin
        if (expect_valid[1][s]) begin
          checks++;
          if (rd_data[s] !== expect_data[1][s]) begin
            errors++;
            if (errors < 10) $display("ERROR %0t: SRAM %0d read %h, expected %h", $time, s, rd_data[s], expect_data[1][s]);
          end
        end
      end
      expect_valid[1] = expect_valid[0];
      expect_data[1] = expect_data[0];

      // New writes and reads, never to the same row of one SRAM in one cycle
      for (int s = 0; s < 4; s++) begin
        wr_en[s] = ($urandom_range(0, 2) == 0);
        wr_addr[s] = 7'($urandom);
        wr_data[s] = {$urandom, $urandom};
        rd_en[s] = ($urandom_range(0, 1) == 0);
        rd_addr[s] = 7'($urandom);
        if (wr_en[s] && rd_addr[s] == wr_addr[s]) rd_addr[s] = rd_addr[s] + 7'd1;
        expect_valid[0][s] = rd_en[s] && written[s][rd_addr[s]];
        expect_data[0][s] = reference[s][rd_addr[s]];
        if (wr_en[s]) begin
          reference[s][wr_addr[s]] = wr_data[s];
          written[s][wr_addr[s]] = 1'b1;
        end
      end
    end

    $display("coverage: %0d reads checked", checks);
    if (checks < 1000) errors++;
    if (errors == 0) $display("PASS tb_irc_cov_buffer");
    else $display("FAIL tb_irc_cov_buffer: %0d errors", errors);
    $finish;
  end

endmodule
