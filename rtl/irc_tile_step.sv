// One elimination step as a tile sees it. The header starts a cycle count, and every later
// event of the step (column beat, scaled-row beat, window of cell operations, return reads)
// falls at a fixed count that depends only on the step and the tile's position. A tile has
// two of these, for even and odd steps, because a step's window and returns can run on after
// the next header has arrived.
module irc_tile_step
  import irc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  pos_stack,
  input  logic [1:0]  pos_level,

  input  logic        start,
  input  logic [3:0]  start_step,
  input  logic [23:0] start_reciprocal,

  output logic [3:0]  step,
  output logic [23:0] reciprocal,
  output logic [1:0]  next_row,
  output logic [1:0]  next_column,
  output logic        first_half,

  output logic        column_capture,
  output logic        scaled_capture_first,
  output logic        scaled_capture_second,

  output logic        window,
  output logic [3:0]  window_cycle,
  output logic        window_return,

  output logic        read,
  output logic [3:0]  read_index_low,
  output logic [3:0]  read_index_high
);

  localparam int LAST_EVENT = 63;

  logic       active;
  logic [5:0] count;
  logic [1:0] level_next;
  logic [1:0] rank;
  logic       last_step;
  logic       pivot_tile;
  logic       row_tile;
  logic       column_tile;
  logic [5:0] scaled_offset;
  logic [5:0] row_read;
  logic [5:0] column_read;

  // Step context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
    end else if (start) begin
      active <= 1'b1;
      count <= 6'd1;
    end else if (active) begin
      count <= count + 6'd1;
      if (count == 6'(LAST_EVENT)) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step <= start_step;
      reciprocal <= start_reciprocal;
    end
  end

  // Roles of this tile in the step
  assign level_next = next_level(step);
  assign next_row = next_offset(step[1:0]);
  assign rank = pos_level - level_next;
  assign first_half = leading_half(step[1:0], rank);
  assign last_step = (step == 4'd15);
  assign pivot_tile = !last_step && (pos_stack == level_next) && (pos_level == level_next);
  assign row_tile = !last_step && (pos_stack == level_next) && (pos_level != level_next);
  assign column_tile = !last_step && (pos_stack != level_next) && (pos_level == level_next);

  // The window starts on the columns of the half that arrives first
  assign next_column = {first_half, next_row[0]};

  always_comb begin
    case (rank)
      2'd0:    scaled_offset = 6'(w_offset(0));
      2'd1:    scaled_offset = 6'(w_offset(1));
      2'd2:    scaled_offset = 6'(w_offset(2));
      default: scaled_offset = 6'(w_offset(3));
    endcase
  end

  // Beats of the step
  assign column_capture = active && (count == 6'd1);
  assign scaled_capture_first = active && (count == scaled_offset);
  assign scaled_capture_second = active && (count == scaled_offset + 6'd1);

  // Window of cell operations, loading the operand registers from the scaled-row beat on
  assign window = active && (count >= scaled_offset) && (count < scaled_offset + 6'(WINDOW_CYCLES));
  assign window_cycle = 4'(count - scaled_offset);
  assign window_return = pivot_tile && (window_cycle < 4'(PIVOT_CYCLES));

  // Return reads: the port loads three cycles ahead of the slot at the top, less the level
  always_comb begin
    row_read = 6'(row_slot(level_next, rank)) - 6'(pos_level) - 6'd3;
    column_read = 6'(column_slot(level_next)) - 6'(pos_level) - 6'd3;
  end

  always_comb begin
    read = 1'b0;
    read_index_low = '0;
    read_index_high = '0;
    if (active && row_tile && (count == row_read || count == row_read + 6'd1)) begin
      read = 1'b1;
      read_index_low = {next_row, first_half ^ (count != row_read), 1'b0};
      read_index_high = {next_row, first_half ^ (count != row_read), 1'b1};
    end
    if (active && column_tile && (count == column_read || count == column_read + 6'd1)) begin
      read = 1'b1;
      read_index_low = {first_half ^ (count != column_read), 1'b0, next_row};
      read_index_high = {first_half ^ (count != column_read), 1'b1, next_row};
    end
  end

endmodule
