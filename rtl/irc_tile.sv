// One tile of the array: a 4x4 block of the working matrix with its multiply-subtract cells.
// The broadcast bus passes north through the input register, and every beat is also seen by
// the tile, which counts the beats of each phase itself. It loads its block, performs the
// elimination steps and the weight product on a static schedule fixed by the header of each
// phase and the tile's position, and returns values south on the return bus in fixed slots.
module irc_tile
  import irc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Scan chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic [1:0]   pos_stack,
  input  logic [1:0]   pos_level,

  input  logic [191:0] bc_in_data,
  input  logic         bc_in_valid,
  input  logic         bc_in_drain,
  output logic [191:0] bc_out_data,
  output logic         bc_out_valid,
  output logic         bc_out_drain,

  input  logic [95:0]  rt_in_data,
  input  logic         rt_in_valid,
  input  logic         rt_in_sat,
  output logic [95:0]  rt_out_data,
  output logic         rt_out_valid,
  output logic         rt_out_sat
);

  localparam int S = MSUB_STAGES;
  localparam int ADD_FIRST = PRODUCT_LOCAL_CYCLES + 3 * PRODUCT_HOP;

  assign scan_out = '0;

  // Reset, pipelined once inside the tile
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Broadcast input register, one copy for the feedthrough and one for the tile
  logic [191:0] feed_data;
  logic         feed_valid;
  logic         feed_drain;
  logic [191:0] beat;
  logic         beat_valid;
  logic         beat_drain;

  always_ff @(posedge clk) begin
    feed_data <= bc_in_data;
    beat <= bc_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      feed_valid <= 1'b0;
      feed_drain <= 1'b0;
      beat_valid <= 1'b0;
      beat_drain <= 1'b0;
    end else begin
      feed_valid <= bc_in_valid;
      feed_drain <= bc_in_drain;
      beat_valid <= bc_in_valid;
      beat_drain <= bc_in_drain;
    end
  end

  assign bc_out_data = feed_data;
  assign bc_out_valid = feed_valid;
  assign bc_out_drain = feed_drain;

  // Phases: the first valid beat after a phase's last one is the next header
  logic [4:0] beats_left;
  logic [1:0] phase;
  logic       header;
  logic [1:0] header_phase;
  logic [3:0] header_step;
  logic [3:0] phase_count;

  assign header = beat_valid && (beats_left == 5'd0);
  assign header_phase = beat[HEADER_PHASE_LSB +: 2];
  assign header_step = beat[HEADER_STEP_LSB +: 4];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      beats_left <= '0;
      phase <= PHASE_LOAD;
      phase_count <= '0;
    end else if (header) begin
      beats_left <= (header_phase == PHASE_STEP) ? 5'd9 : 5'd16;
      phase <= header_phase;
      phase_count <= '0;
    end else if (beat_valid) begin
      beats_left <= beats_left - 5'd1;
      phase_count <= phase_count + 4'd1;
    end
  end

  // Load: beat n goes to level 3 - n/4, row n mod 4
  logic [3:0] load_row;
  logic       load_beat;

  assign load_beat = beat_valid && !header && (phase == PHASE_LOAD)
                     && (2'd3 - phase_count[3:2] == pos_level);

  always_comb begin
    load_row = '0;
    load_row[phase_count[1:0]] = load_beat;
  end

  // Weight-product timer, counting from its header. It runs to the end of the product even when
  // the next load header arrives, because the load of the next matrix overlaps the product.
  logic [7:0] product_time;
  logic [7:0] product_rel;
  logic       product_active;
  logic       product_end;

  assign product_end = product_active && (product_time == 8'(PRODUCT_TILE_END));

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      product_active <= 1'b0;
      product_time <= '0;
    end else if (header && header_phase == PHASE_PRODUCT) begin
      product_active <= 1'b1;
      product_time <= 8'd1;
    end else if (product_end) begin
      product_active <= 1'b0;
    end else if (product_active) begin
      product_time <= product_time + 8'd1;
    end
  end

  // Operands of the product are loaded from 6 cycles after its header leaves the top, at every
  // level in the same cycle
  assign product_rel = product_time + 8'(pos_level) - 8'd5;

  // Step contexts, one for even and one for odd steps
  logic [1:0]        step_start;
  logic [1:0][3:0]   ctx_step;
  logic [1:0][23:0]  ctx_reciprocal;
  logic [1:0][1:0]   ctx_next_row;
  logic [1:0][1:0]   ctx_next_column;
  logic [1:0]        ctx_first_half;
  logic [1:0]        ctx_column_capture;
  logic [1:0]        ctx_scaled_first;
  logic [1:0]        ctx_scaled_second;
  logic [1:0]        ctx_window;
  logic [1:0][3:0]   ctx_window_cycle;
  logic [1:0]        ctx_window_return;
  logic [1:0]        ctx_read;
  logic [1:0][3:0]   ctx_read_low;
  logic [1:0][3:0]   ctx_read_high;

  for (genvar p = 0; p < 2; p++) begin : g_context
    assign step_start[p] = header && (header_phase == PHASE_STEP) && (header_step[0] == 1'(p));

    irc_tile_step u_step (
      .clk                   (clk),
      .rst_n                 (rst_q),
      .pos_stack             (pos_stack),
      .pos_level             (pos_level),
      .start                 (step_start[p]),
      .start_step            (header_step),
      .start_reciprocal      (beat[47:24]),
      .step                  (ctx_step[p]),
      .reciprocal            (ctx_reciprocal[p]),
      .next_row              (ctx_next_row[p]),
      .next_column           (ctx_next_column[p]),
      .first_half            (ctx_first_half[p]),
      .column_capture        (ctx_column_capture[p]),
      .scaled_capture_first  (ctx_scaled_first[p]),
      .scaled_capture_second (ctx_scaled_second[p]),
      .window                (ctx_window[p]),
      .window_cycle          (ctx_window_cycle[p]),
      .window_return         (ctx_window_return[p]),
      .read                  (ctx_read[p]),
      .read_index_low        (ctx_read_low[p]),
      .read_index_high       (ctx_read_high[p])
    );
  end

  // Cell results, with their element and destination
  logic [MS_CELLS-1:0]         result_write;
  logic [MS_CELLS-1:0][3:0]    result_index;
  logic [MS_CELLS-1:0][47:0]   result;
  logic [MS_CELLS-1:0]         result_valid;
  logic [MS_CELLS-1:0]         result_sat;
  logic [MS_CELLS-1:0]         result_return;

  // Beat registers: column and scaled row of even steps in 0 and 1, of odd steps in 2 and 3,
  // and the four channel rows during the weight product. At level 0 the weight product leaves
  // row i of W in register i, so that the element registers are free for the next load while
  // the rows are drained.
  logic [3:0][3:0][47:0]     held;
  logic                      product_capture;
  logic [MS_CELLS-1:0]       result_held;

  assign product_capture = beat_valid && !header && (phase == PHASE_PRODUCT)
                           && (2'd3 - phase_count[1:0] == pos_level);

  for (genvar b = 0; b < 4; b++) begin : g_held
    for (genvar e = 0; e < 4; e++) begin : g_value
      localparam int P = b / 2;
      logic                capture;
      logic [MS_CELLS-1:0] hit;
      logic [47:0]         result_value;

      always_comb begin
        capture = product_capture && (phase_count[3:2] == 2'(b));
        if (b % 2 == 0) begin
          capture = capture || ctx_column_capture[P];
        end else begin
          capture = capture || (ctx_scaled_first[P] && ctx_first_half[P] == 1'(e / 2))
                            || (ctx_scaled_second[P] && ctx_first_half[P] != 1'(e / 2));
        end
      end

      always_comb begin
        result_value = result[0];
        for (int m = 0; m < MS_CELLS; m++) begin
          hit[m] = result_held[m] && (result_index[m] == 4'(4 * b + e));
          if (hit[m]) begin
            result_value = result[m];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (capture) begin
          held[b][e] <= beat[48 * e +: 48];
        end else if (|hit) begin
          held[b][e] <= result_value;
        end
      end
    end
  end

  // Elements
  logic [15:0][47:0]           element;

  irc_tile_elements u_elements (
    .clk        (clk),
    .scan_en    (scan_en),
    .load_row   (load_row),
    .load_data  (beat),
    .cell_write (result_write),
    .cell_index (result_index),
    .cell_data  (result),
    .element    (element)
  );

  // Sums from the level above, taken during the weight product
  logic [95:0] captured_pair;

  always_ff @(posedge clk) begin
    captured_pair <= rt_in_data;
  end

  // Sum delay, two-cell tile
  // The stages load only while the product timer runs. The cells read the last stage only in their
  // add windows, well inside that run, so pairs left over from a reset are never used.
  logic [95:0] delayed_pair;

  if (PRODUCT_SUM_DELAY > 0) begin : g_sum_delay
    logic                               delay_clk;
    logic [PRODUCT_SUM_DELAY-1:0][95:0] delay_stage;

    irc_clock_gate u_gate (
      .clk         (clk),
      .enable      (product_active),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      delay_stage[0] <= captured_pair;
      for (int k = 1; k < PRODUCT_SUM_DELAY; k++) begin
        delay_stage[k] <= delay_stage[k-1];
      end
    end

    assign delayed_pair = delay_stage[PRODUCT_SUM_DELAY-1];
  end else begin : g_sum_direct
    assign delayed_pair = captured_pair;
  end

  // Window context
  logic        window_ctx;
  logic        window_on;
  logic [3:0]  window_cycle;
  logic [3:0]  window_step;
  logic [1:0]  window_next_row;
  logic [1:0]  window_next_column;
  logic        window_first_half;
  logic [47:0] window_reciprocal;

  assign window_ctx = ctx_window[1];
  assign window_on = |ctx_window;
  assign window_cycle = ctx_window_cycle[window_ctx];
  assign window_step = ctx_step[window_ctx];
  assign window_next_row = ctx_next_row[window_ctx];
  assign window_next_column = ctx_next_column[window_ctx];
  assign window_first_half = ctx_first_half[window_ctx];
  assign window_reciprocal = {ctx_reciprocal[window_ctx], 24'h000000};

  // Weight-product schedule, common to the cells
  logic [7:0] local_time;
  logic [1:0] product_pass;
  logic [2:0] product_layer;
  logic       local_on;
  logic [7:0] add_index;
  logic       add_on;

  assign local_time = product_rel;
  assign local_on = product_active && (product_time + 8'(pos_level) >= 8'd5)
                    && (local_time < 8'(PRODUCT_LOCAL_CYCLES))
                    && (product_layer < 3'd4);
  assign product_pass = 2'((local_time % 8'(4 * PASS_CYCLES)) / 8'(PASS_CYCLES));
  assign product_layer = 3'(local_time % 8'(PASS_CYCLES));

  assign add_index = product_rel - 8'(ADD_FIRST) + 8'(pos_level) * 8'(PRODUCT_HOP);
  assign add_on = product_active && (product_time + 8'(pos_level) >= 8'd5)
                  && (add_index < 8'(PRODUCT_ADD_CYCLES));

  // Operation control, one register set for all cells, which issue in the same cycles
  logic next_valid;
  logic next_write;
  logic next_return;
  logic next_held;
  logic op_valid;
  logic op_write;
  logic op_return;
  logic op_held;

  always_comb begin
    next_valid = 1'b0;
    next_write = 1'b0;
    next_return = 1'b0;
    next_held = 1'b0;
    if (window_on) begin
      next_valid = 1'b1;
      next_write = 1'b1;
      next_return = ctx_window_return[window_ctx];
    end else if (local_on) begin
      next_valid = 1'b1;
      next_write = (product_pass == 2'd3);
    end else if (add_on) begin
      // The sums go down the return bus, or into the beat registers at level 0, and never
      // back to the elements, which the next load may already be filling
      next_valid = 1'b1;
      next_return = (pos_level != 2'd0);
      next_held = (pos_level == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      op_valid <= 1'b0;
      op_write <= 1'b0;
      op_return <= 1'b0;
      op_held <= 1'b0;
    end else begin
      op_valid <= next_valid;
      op_write <= next_write;
      op_return <= next_return;
      op_held <= next_held;
    end
  end

  // Cells
  for (genvar m = 0; m < MS_CELLS; m++) begin : g_cell
    logic [3:0]  order;
    logic [1:0]  row;
    logic [1:0]  column;
    logic        pivot_row;
    logic        pivot_column;
    logic        forward;
    logic [47:0] scaled;
    logic [47:0] column_value;
    logic [47:0] element_value;
    logic [3:0]  element_sel;
    logic [1:0]  product_row;
    logic [1:0]  add_row;
    logic [1:0]  add_layer;
    logic [47:0] channel_value;
    logic [47:0] captured;

    logic [3:0]  next_index;
    logic [47:0] next_a;
    logic [47:0] next_b;
    logic [47:0] next_c;

    logic [3:0]  op_index;
    logic [47:0] op_a;
    logic [47:0] op_b;
    logic [47:0] op_c;

    // Elimination operand selection
    assign order = window_order(4'(int'(window_cycle) * MS_CELLS + m));
    assign row = order[3:2] ^ window_next_row;
    assign column = order[1:0] ^ window_next_column;
    assign pivot_row = (pos_stack == window_step[3:2]) && (row == window_step[1:0]);
    assign pivot_column = (pos_level == window_step[3:2]) && (column == window_step[1:0]);

    // The scaled-row half arriving this cycle is taken from the input register
    assign forward = ((window_cycle == 4'd0) && (column[1] == window_first_half))
                     || ((window_cycle == 4'd1) && (column[1] != window_first_half));
    assign scaled = forward ? beat[48 * column +: 48] : held[{window_ctx, 1'b1}][column];
    assign column_value = held[{window_ctx, 1'b0}][row];

    // Weight-product operand selection
    if (MS_CELLS == 2) begin : g_rows_two
      assign product_row = {1'(local_time / 8'(4 * PASS_CYCLES)), 1'(m)};
    end else begin : g_rows_one
      assign product_row = 2'(local_time / 8'(4 * PASS_CYCLES));
    end

    if (MS_CELLS == 2) begin : g_add_two
      assign add_row = {add_index[2], 1'(m)};
      assign add_layer = add_index[1:0];
    end else begin : g_add_one
      assign add_row = add_index[3:2];
      assign add_layer = add_index[1:0];
    end

    assign channel_value = held[product_pass][product_layer[1:0]];
    assign captured = delayed_pair[48 * m +: 48];

    // One element read per cell
    always_comb begin
      if (add_on) begin
        element_sel = {add_row, add_layer};
      end else if (local_on) begin
        element_sel = {product_row, product_pass};
      end else begin
        element_sel = {row, column};
      end
    end

    assign element_value = element[element_sel];

    always_comb begin
      next_index = {row, column};
      next_a = element_value;
      next_b = column_value;
      next_c = scaled;
      if (window_on) begin
        if (pivot_row && pivot_column) begin
          next_a = window_reciprocal;
          next_b = '0;
          next_c = '0;
        end else if (pivot_row) begin
          next_a = scaled;
          next_b = '0;
          next_c = '0;
        end else if (pivot_column) begin
          next_a = '0;
          next_c = window_reciprocal;
        end
      end else if (local_on) begin
        next_index = {product_row, product_layer[1:0]};
        next_a = (product_pass == 2'd0) ? 48'h0 : result[m];
        next_b = element_value;
        next_c = {~channel_value[47], channel_value[46:24],
                  ~channel_value[23], channel_value[22:0]};
      end else if (add_on) begin
        next_index = {add_row, add_layer};
        next_a = element_value;
        next_b = captured;
        next_c = COMPLEX_MINUS_ONE;
      end
    end

    // Operand registers
    always_ff @(posedge clk) begin
      op_a <= next_a;
      op_b <= next_b;
      op_c <= next_c;
      op_index <= next_index;
    end

    irc_msub #(
      .STAGES (S)
    ) u_msub (
      .clk       (clk),
      .rst_n     (rst_q),
      .in_valid  (op_valid),
      .a         (op_a),
      .b         (op_b),
      .c         (op_c),
      .out_valid (result_valid[m]),
      .d         (result[m]),
      .out_sat   (result_sat[m])
    );

    // Destination of each result, alongside the cell
    logic [S-1:0]      pipe_write;
    logic [S-1:0]      pipe_return;
    logic [S-1:0]      pipe_held;
    logic [S-1:0][3:0] pipe_index;

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        pipe_write <= '0;
        pipe_return <= '0;
        pipe_held <= '0;
      end else begin
        pipe_write <= {pipe_write[S-2:0], op_valid && op_write};
        pipe_return <= {pipe_return[S-2:0], op_valid && op_return};
        pipe_held <= {pipe_held[S-2:0], op_valid && op_held};
      end
    end

    always_ff @(posedge clk) begin
      pipe_index <= {pipe_index[S-2:0], op_index};
    end

    assign result_write[m] = pipe_write[S-1];
    assign result_return[m] = pipe_return[S-1];
    assign result_held[m] = pipe_held[S-1];
    assign result_index[m] = pipe_index[S-1];
  end

  // Return port. Level 0 also answers a drain request with row i of W in two beats.
  logic        drain_first;
  logic        drain_second;
  logic [1:0]  drain_row;
  logic        read_on;
  logic [3:0]  read_low;
  logic [3:0]  read_high;
  logic [95:0] port_data;
  logic        port_valid;

  assign drain_first = beat_drain && (pos_level == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      drain_second <= 1'b0;
    end else begin
      drain_second <= drain_first;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_drain) begin
      drain_row <= beat[1:0];
    end
  end

  always_comb begin
    read_on = |ctx_read;
    read_low = ctx_read_low[ctx_read[1]];
    read_high = ctx_read_high[ctx_read[1]];
  end

  always_ff @(posedge clk) begin
    if (|result_return) begin
      port_data <= {(MS_CELLS == 2) ? result[MS_CELLS-1] : 48'h0, result[0]};
    end else if (read_on) begin
      port_data <= {element[read_high], element[read_low]};
    end else if (drain_first) begin
      port_data <= {held[beat[1:0]][1], held[beat[1:0]][0]};
    end else if (drain_second) begin
      port_data <= {held[drain_row][3], held[drain_row][2]};
    end else begin
      port_data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= (|result_return) || read_on || drain_first || drain_second;
    end
  end

  // Return pass
  // With two cells the pass is open in every phase. The product's levels send a window apart, and
  // a tile with nothing to send holds zeros in its port register, so the OR never mixes two levels.
  if (!PRODUCT_PASS_GATED) begin : g_pass_open
    assign rt_out_data = port_data | rt_in_data;
    assign rt_out_valid = port_valid | rt_in_valid;
  end else begin : g_pass_gated
    // With one cell the sums from above stop here during the weight product. The pass enable is
    // a copy of !product_active, replicated for each byte of the return bus, so that the only arcs
    // from clk to rt_out leave a register beside the pins.
    localparam int PASS_GROUPS = 12;

    logic                 product_active_next;
    logic [PASS_GROUPS:0] pass_enable;

    always_comb begin
      if (!rst_q) begin
        product_active_next = 1'b0;
      end else if (header && header_phase == PHASE_PRODUCT) begin
        product_active_next = 1'b1;
      end else if (product_end) begin
        product_active_next = 1'b0;
      end else begin
        product_active_next = product_active;
      end
    end

    always_ff @(posedge clk) begin
      pass_enable <= {(PASS_GROUPS + 1){!product_active_next}};
    end

    for (genvar g = 0; g < PASS_GROUPS; g++) begin : g_byte
      assign rt_out_data[8*g +: 8] = port_data[8*g +: 8] | (rt_in_data[8*g +: 8] & {8{pass_enable[g]}});
    end

    assign rt_out_valid = port_valid | (rt_in_valid & pass_enable[PASS_GROUPS]);
  end

  // Sticky saturation of the matrix in the tile, cleared when its weight product ends. The top
  // collects the stack's bit every cycle until then.
  logic sat;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      sat <= 1'b0;
    end else if (product_end) begin
      sat <= 1'b0;
    end else if (|(result_valid & result_sat)) begin
      sat <= 1'b1;
    end
  end

  assign rt_out_sat = sat | rt_in_sat;

endmodule
