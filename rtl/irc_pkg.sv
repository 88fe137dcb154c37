// Parameters, beat formats and the static elimination schedule shared by the tiles and the top.
package irc_pkg;

  parameter int MS_CELLS = 2;

  localparam int MSUB_STAGES = 3;
  localparam int RECIP_STAGES = 4;

  // Cycles of one window of cell operations, and of one weight-product pass
  localparam int WINDOW_CYCLES = 16 / MS_CELLS;
  localparam int PASS_CYCLES = MSUB_STAGES + 1;

  // Header beat fields
  localparam int HEADER_PHASE_LSB = 48;
  localparam int HEADER_STEP_LSB = 52;

  localparam logic [1:0] PHASE_LOAD = 2'd0;
  localparam logic [1:0] PHASE_STEP = 2'd1;
  localparam logic [1:0] PHASE_PRODUCT = 2'd2;

  localparam logic [47:0] COMPLEX_MINUS_ONE = 48'hBF8000_000000;

  // Level of the next pivot, which opens the rank order of the scaled-row beats
  function automatic logic [1:0] next_level(input logic [3:0] step);
    return (step == 4'd15) ? 2'd3 : 2'((step + 4'd1) >> 2);
  endfunction

  // Half of a beat that holds the next pivot's column
  function automatic logic next_half(input logic [1:0] offset);
    return (offset == 2'd1) || (offset == 2'd2);
  endfunction

  // Half that a scaled-row beat of the given rank sends first. Ranks 1 to 3 lead with columns
  // 0 and 1 in every step, so the row tiles return the next pivot row in the order in which
  // the lanes of the following step read it, whichever level becomes its rank 0.
  function automatic logic leading_half(input logic [1:0] offset, input logic [1:0] rank);
    return (rank == 2'd0) ? next_half(offset) : 1'b0;
  endfunction

  // Row and column of the next pivot inside its block
  function automatic logic [1:0] next_offset(input logic [1:0] offset);
    return offset + 2'd1;
  endfunction

  // Offset from the header of the first half of the scaled-row beat of rank q. With two cells
  // the later ranks wait one more cycle, which keeps their row returns clear of the pivot tile's.
  function automatic int w_offset(input int q);
    return MSUB_STAGES + 2 * q + ((MS_CELLS == 2 && q != 0) ? 1 : 0);
  endfunction

  // Element order of a window, in coordinates relative to the next pivot:
  // its row and its column first, then the rest row by row.
  function automatic logic [3:0] window_order(input logic [3:0] n);
    logic [15:0][3:0] order;
    order = {4'hF, 4'hE, 4'hD, 4'hB, 4'hA, 4'h9, 4'h7, 4'h6,
             4'h5, 4'hC, 4'h8, 4'h4, 4'h3, 4'h2, 4'h1, 4'h0};
    return order[n];
  endfunction

  // Return slots, in cycles from the header to the top's return register. The pivot tile sends
  // the cell results of its first window cycles, the pivot first, at 2S + 4 + lc and on.
  localparam int PIVOT_CYCLES = (MS_CELLS == 2) ? 4 : 7;

  function automatic int row_slot(input logic [1:0] level, input logic [1:0] rank);
    logic [3:0][3:0][4:0] base_two;
    logic [3:0][3:0][4:0] base_one;
    base_two = {{5'd15, 5'd13, 5'd11, 5'd0}, {5'd15, 5'd13, 5'd11, 5'd0},
                {5'd15, 5'd13, 5'd10, 5'd0}, {5'd15, 5'd12, 5'd9, 5'd0}};
    base_one = {{5'd18, 5'd16, 5'd14, 5'd0}, {5'd17, 5'd15, 5'd13, 5'd0},
                {5'd16, 5'd14, 5'd12, 5'd0}, {5'd16, 5'd13, 5'd11, 5'd0}};
    return 2 * MSUB_STAGES + ((MS_CELLS == 2) ? int'(base_two[level][rank])
                                              : int'(base_one[level][rank]));
  endfunction

  function automatic int column_slot(input logic [1:0] level);
    return 2 * MSUB_STAGES + ((MS_CELLS == 2) ? 7 : 10) + int'(level);
  endfunction

  // Cycles from the header of step k to the header of step k+1
  function automatic int step_cycles(input logic [3:0] step);
    logic [15:0][4:0] base_two;
    logic [15:0][4:0] base_one;
    base_two = {5'd12, 5'd12, 5'd12, 5'd12, 5'd12, 5'd14, 5'd11, 5'd11,
                5'd11, 5'd13, 5'd11, 5'd11, 5'd11, 5'd13, 5'd11, 5'd11};
    base_one = {5'd16, 5'd16, 5'd15, 5'd16, 5'd15, 5'd17, 5'd14, 5'd15,
                5'd14, 5'd16, 5'd13, 5'd14, 5'd13, 5'd16, 5'd13, 5'd14};
    return 2 * MSUB_STAGES + ((MS_CELLS == 2) ? int'(base_two[step]) : int'(base_one[step]));
  endfunction

  // Cycles from the header of step 15 to the weight-product header: the last window of step 15
  // must have left the cells, and every element the product reads must hold its step-15 value
  function automatic int last_window_start();
    int latest;
    latest = 0;
    for (int level = 0; level < 4; level++) begin
      int start;
      start = w_offset((level + 1) % 4) + level;
      latest = (start > latest) ? start : latest;
    end
    return latest;
  endfunction

  localparam int PRODUCT_GAP_CELLS = last_window_start() + WINDOW_CYCLES - 5;
  localparam int PRODUCT_GAP_VALUES = (MS_CELLS == 2) ? 2 * MSUB_STAGES + 8 : MSUB_STAGES + 12;
  localparam int PRODUCT_GAP = (PRODUCT_GAP_CELLS > PRODUCT_GAP_VALUES) ? PRODUCT_GAP_CELLS
                                                                        : PRODUCT_GAP_VALUES;

  // Weight product, in cycles from its header
  localparam int PRODUCT_FIRST_ISSUE = 7;
  localparam int PRODUCT_LOCAL_CYCLES = WINDOW_CYCLES * PASS_CYCLES;
  // With two cells the return pass has no gate, so the levels add a whole window apart and the
  // captured sums wait in PRODUCT_SUM_DELAY registers to fill the rest of the hop
  localparam bit PRODUCT_PASS_GATED = (MS_CELLS == 1);
  localparam int PRODUCT_HOP = (PRODUCT_PASS_GATED || WINDOW_CYCLES < MSUB_STAGES + 3)
                               ? MSUB_STAGES + 3 : WINDOW_CYCLES;
  localparam int PRODUCT_SUM_DELAY = PRODUCT_HOP - (MSUB_STAGES + 3);
  localparam int PRODUCT_ADD_CYCLES = WINDOW_CYCLES;
  localparam int PRODUCT_DONE = PRODUCT_FIRST_ISSUE + PRODUCT_LOCAL_CYCLES + 3 * PRODUCT_HOP
                                + PRODUCT_ADD_CYCLES + MSUB_STAGES + 2;

  // First cycle, from the product header, at which the drain of W may start. Each row drained
  // reaches level 0 after its last sum has been written there, and with two cells the last sum
  // of level 1 has left the top's return register before the first half is owed (one cycle spare).
  localparam int PRODUCT_DRAIN_START = PRODUCT_LOCAL_CYCLES + 3 * PRODUCT_HOP + MSUB_STAGES
                                       + ((MS_CELLS == 2) ? 7 : 10);

  // End of the product in a tile, in cycles from its header there, after level 0's last sum
  localparam int PRODUCT_TILE_END = 5 + PRODUCT_LOCAL_CYCLES + 3 * PRODUCT_HOP + PRODUCT_ADD_CYCLES
                                    + MSUB_STAGES + 1;

  // First cycle, from the product header, at which the next load may start: its beats reach
  // each level after that level has read its local sums for the last time
  localparam int PRODUCT_LOAD_START = PRODUCT_LOCAL_CYCLES + 3;

endpackage
