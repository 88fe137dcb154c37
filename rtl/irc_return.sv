// Return capture of one stack. The return register takes the stack's return bus every cycle.
// During elimination we count the valid return beats of each step and know from the step and
// the beat count which values they carry: the next pivot row goes to the pivot unit, and the
// stack's part of the next pivot column is kept here for the column beat of the next step.
module irc_return
  import irc_pkg::*;
#(
  parameter int STACK = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [95:0]  bus_data,
  input  logic         bus_valid,
  input  logic         bus_sat,

  input  logic         elim_start,
  input  logic         snoop_valid,
  input  logic [3:0]   snoop_index,
  input  logic [47:0]  snoop_value,

  output logic [95:0]  data,
  output logic         valid,
  output logic         sat,

  output logic         pivot_strobe,
  output logic [23:0]  pivot_value,
  output logic [1:0]   row_write,
  output logic [1:0][3:0] row_index,
  output logic [1:0][47:0] row_value,

  output logic [191:0] column
);

  localparam int PIVOT_BEATS = PIVOT_CYCLES + 6;

  // Return register
  always_ff @(posedge clk) begin
    data <= bus_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      sat <= 1'b0;
    end else begin
      valid <= bus_valid;
      sat <= bus_sat;
    end
  end

  // Step whose returns are arriving, and the beats seen of it
  logic       tracking;
  logic [3:0] step;
  logic [3:0] count;
  logic [1:0] level_next;
  logic [1:0] offset;
  logic       pivot_stack;
  logic [3:0] expected;

  assign level_next = next_level(step);
  assign offset = next_offset(step[1:0]);
  assign pivot_stack = (level_next == 2'(STACK));
  assign expected = pivot_stack ? 4'(PIVOT_BEATS) : 4'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      step <= '0;
      count <= '0;
    end else if (elim_start) begin
      tracking <= 1'b1;
      step <= '0;
      count <= '0;
    end else if (tracking && valid) begin
      if (count == expected - 4'd1) begin
        count <= '0;
        step <= step + 4'd1;
        if (step == 4'd14) begin
          tracking <= 1'b0;
        end
      end else begin
        count <= count + 4'd1;
      end
    end
  end

  // The pivot is the first beat of the step, taken from the bus in parallel with the return
  // register so that the reciprocal starts one cycle earlier
  assign pivot_strobe = tracking && pivot_stack && bus_valid && !valid && (count == 4'd0);
  assign pivot_value = bus_data[47:24];

  // Decode of the beat in the return register
  logic       first_half;
  logic       row_first_half;
  logic       half;
  logic [MS_CELLS-1:0][3:0] order;
  logic [3:0] rank_beat;
  logic [1:0] rank;
  logic [1:0] level;

  assign first_half = offset[1];
  assign row_first_half = leading_half(step[1:0], 2'd1);

  for (genvar m = 0; m < MS_CELLS; m++) begin : g_order
    assign order[m] = window_order(4'(int'(count) * MS_CELLS + m));
  end
  assign rank_beat = count - 4'(PIVOT_CYCLES);
  assign rank = 2'(rank_beat[3:1]) + 2'd1;
  assign level = level_next + rank;

  logic [1:0]      column_write;
  logic [1:0][1:0] column_index;

  always_comb begin
    row_write = '0;
    row_index = '0;
    column_write = '0;
    column_index = '0;
    half = '0;
    if (tracking && valid && pivot_stack && count < 4'(PIVOT_CYCLES)) begin
      // Bypass beats of the pivot tile, in window order relative to the next pivot
      for (int m = 0; m < MS_CELLS; m++) begin
        if (order[m][3:2] == 2'd0) begin
          row_write[m] = 1'b1;
          row_index[m] = {level_next, order[m][1:0] ^ offset};
        end
        if (order[m][1:0] == 2'd0) begin
          column_write[m] = 1'b1;
          column_index[m] = order[m][3:2] ^ offset;
        end
      end
    end else if (tracking && valid && pivot_stack) begin
      // Row beats of the other levels, in the order of the following step's lanes
      half = row_first_half ^ rank_beat[0];
      row_write = 2'b11;
      row_index[0] = {level, half, 1'b0};
      row_index[1] = {level, half, 1'b1};
    end else if (tracking && valid) begin
      half = first_half ^ count[0];
      column_write = 2'b11;
      column_index[0] = {half, 1'b0};
      column_index[1] = {half, 1'b1};
    end
  end

  assign row_value[0] = data[47:0];
  assign row_value[1] = data[95:48];

  // Column staging, from the load for step 0 and from the returns after
  for (genvar i = 0; i < 4; i++) begin : g_column
    always_ff @(posedge clk) begin
      if (snoop_valid && snoop_index == 4'(12 + i)) begin
        column[48 * i +: 48] <= snoop_value;
      end else if (column_write[0] && column_index[0] == 2'(i)) begin
        column[48 * i +: 48] <= data[47:0];
      end else if (column_write[1] && column_index[1] == 2'(i)) begin
        column[48 * i +: 48] <= data[95:48];
      end
    end
  end

endmodule
