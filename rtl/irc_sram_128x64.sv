// One 128x64 two-port SRAM with its read data registered

module irc_sram_128x64 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic [63:0] macro_rdata;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

  // Read data register
  // The macro's output reaches the stack launch logic across the strip, so we
  // register it here next to the macro, as in "BRAM inference vs
  // instantiation in FPGA" (The canonical inference template). It holds data
  // only and has no reset, following "RAM in Verilog" (RAM Inference Rules
  // Are Strict).
  always_ff @(posedge clk) begin
    rd_data <= macro_rdata;
  end

endmodule
