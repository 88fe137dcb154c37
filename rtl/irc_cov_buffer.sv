// Covariance buffer: four SRAMs, SRAM S serving stack S

module irc_cov_buffer (
  input  logic             clk,
  input  logic [3:0]       wr_en,
  input  logic [3:0][6:0]  wr_addr,
  input  logic [3:0][63:0] wr_data,
  input  logic [3:0]       rd_en,
  input  logic [3:0][6:0]  rd_addr,
  output logic [3:0][63:0] rd_data
);

  for (genvar s = 0; s < 4; s++) begin : g_sram
    irc_sram_128x64 u_sram (
      .clk     (clk),
      .wr_en   (wr_en[s]),
      .wr_addr (wr_addr[s]),
      .wr_data (wr_data[s]),
      .rd_en   (rd_en[s]),
      .rd_addr (rd_addr[s]),
      .rd_data (rd_data[s])
    );
  end

endmodule
