// The 16 element registers of a tile, each behind its own clock gate.
module irc_tile_elements
  import irc_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,

  input  logic [3:0]                   load_row,
  input  logic [191:0]                 load_data,
  input  logic [MS_CELLS-1:0]          cell_write,
  input  logic [MS_CELLS-1:0][3:0]     cell_index,
  input  logic [MS_CELLS-1:0][47:0]    cell_data,

  output logic [15:0][47:0]            element
);

  for (genvar e = 0; e < 16; e++) begin : g_element
    logic [MS_CELLS-1:0] cell_hit;
    logic                enable;
    logic [47:0]         next_value;
    logic                gated_clk;

    for (genvar m = 0; m < MS_CELLS; m++) begin : g_hit
      assign cell_hit[m] = cell_write[m] && (cell_index[m] == 4'(e));
    end

    assign enable = load_row[e / 4] || (|cell_hit);

    always_comb begin
      next_value = cell_data[0];
      for (int m = 1; m < MS_CELLS; m++) begin
        if (cell_hit[m]) begin
          next_value = cell_data[m];
        end
      end
      if (load_row[e / 4]) begin
        next_value = load_data[48 * (e % 4) +: 48];
      end
    end

    irc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [47:0] value;

    always_ff @(posedge gated_clk) begin
      value <= next_value;
    end

    assign element[e] = value;
  end

endmodule
