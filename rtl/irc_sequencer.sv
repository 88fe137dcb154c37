// Sequencer of the array. For each matrix it loads a full buffer set into the tiles, runs the
// 16 elimination steps and the weight product, and hands the weights at level 0 to the weight
// output. Every step follows a fixed timetable counted from two cycles before its header,
// so the sequencer only counts cycles and the step index.
module irc_sequencer
  import irc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [1:0]          set_full,
  input  logic [1:0][3:0]     set_flags,
  input  logic [3:0]          launch_done,
  input  logic                output_ready,
  input  logic                drained,
  input  logic [23:0]         reciprocal,
  input  logic                scaled_valid,
  input  logic [191:0]        scaled_beat,
  input  logic [191:0]        channel_beat,
  input  logic                array_sat,
  input  logic                pivot_flag,
  input  logic                pivot_sat,

  output logic                array_valid,
  output logic [191:0]        array_data,
  output logic                array_column,

  output logic                load_go,
  output logic                load_set,
  output logic                elim_start,

  output logic                lane_load,
  output logic [3:0]          lane_step,
  output logic [1:0]          lane_rank,
  output logic                lane_second,
  output logic                header_sample,
  output logic                flags_clear,

  output logic                product_on,
  output logic                product_set,
  output logic [7:0]          product_time,

  output logic                handoff,
  output logic [3:0]          handoff_flags,
  output logic                handoff_set,
  output logic                late_sat,
  output logic                busy
);

  typedef enum logic [1:0] {
    IDLE,
    ELIM,
    PRODUCT,
    HANDOFF
  } state_t;

  localparam int PRODUCT_LEAD = 8;
  localparam int PRODUCT_END = PRODUCT_LEAD + PRODUCT_DONE + 2;
  localparam int HANDOFF_START = PRODUCT_LEAD + PRODUCT_DRAIN_START;
  localparam int LOAD_START = PRODUCT_LEAD + PRODUCT_LOAD_START;

  state_t     state;
  logic [3:0] step;
  logic [5:0] lambda;
  logic [7:0] omega;
  logic       last_of_step;
  logic       product_begin;
  logic       array_start;

  // Load of the next matrix, which may start during the weight product of the current one
  logic       loading;
  logic       loaded;
  logic       next_set;
  logic       loaded_set;
  logic [3:1] loaded_flags;
  logic       array_set;
  logic [3:1] array_flags;
  logic       array_sat_seen;
  logic       handed;
  logic       load_allowed;

  assign load_allowed = (state == IDLE) || (state == HANDOFF)
                        || (state == PRODUCT && omega >= 8'(LOAD_START));
  assign load_go = !loading && !loaded && set_full[next_set] && load_allowed;
  assign load_set = next_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      loaded <= 1'b0;
      next_set <= 1'b0;
      loaded_set <= 1'b0;
      loaded_flags <= '0;
    end else begin
      if (load_go) begin
        loading <= 1'b1;
        next_set <= !next_set;
        loaded_set <= next_set;
        loaded_flags <= set_flags[next_set][3:1];
      end else if (loading && (&launch_done)) begin
        loading <= 1'b0;
        loaded <= 1'b1;
      end
      if (array_start) begin
        loaded <= 1'b0;
      end
    end
  end

  // Matrix in the array. Level 0 keeps the previous W in its beat registers, which the first
  // steps overwrite, and the drain uses the return buses, so the next matrix starts once every
  // row has been requested.
  assign array_start = (state == IDLE) && (loaded || (loading && (&launch_done))) && drained;
  assign last_of_step = (lambda == 6'(step_cycles(step) - 1));
  assign product_begin = (step == 4'd15) && (lambda == 6'(PRODUCT_GAP + 1 - PRODUCT_LEAD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      lambda <= '0;
      omega <= '0;
      array_set <= 1'b0;
      array_flags <= '0;
      array_sat_seen <= 1'b0;
      handed <= 1'b0;
    end else begin
      if (handoff) begin
        handed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (array_start) begin
            state <= ELIM;
            step <= '0;
            lambda <= '0;
            array_set <= loaded_set;
            array_flags <= loaded_flags;
            array_sat_seen <= 1'b0;
            handed <= 1'b0;
          end
        end
        ELIM: begin
          lambda <= lambda + 6'd1;
          if (step != 4'd15 && last_of_step) begin
            step <= step + 4'd1;
            lambda <= '0;
          end
          if (product_begin) begin
            state <= PRODUCT;
            omega <= '0;
          end
          array_sat_seen <= array_sat_seen | array_sat;
        end
        PRODUCT: begin
          omega <= omega + 8'd1;
          if (lambda != 6'h3F) begin
            lambda <= lambda + 6'd1;
          end
          if (omega == 8'(PRODUCT_END)) begin
            state <= (handed || handoff) ? IDLE : HANDOFF;
          end
          array_sat_seen <= array_sat_seen | array_sat;
        end
        HANDOFF: begin
          if (output_ready) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign flags_clear = array_start;
  // The return registers start counting after the drain's last beats have passed them
  assign elim_start = (state == ELIM) && (step == 4'd0) && (lambda == 6'd4);
  assign header_sample = (state == ELIM) && (lambda == 6'd1);
  assign busy = (state != IDLE) || loading || loaded;

  // Scaling lanes, two loads for each rank of the scaled-row beats
  always_comb begin
    lane_load = 1'b0;
    lane_rank = '0;
    lane_second = 1'b0;
    lane_step = step;
    // The last step's lanes may still run after the product has started
    if (state == ELIM || state == PRODUCT) begin
      for (int q = 0; q < 4; q++) begin
        for (int e = 0; e < 2; e++) begin
          if (lambda == 6'(w_offset(q) - MSUB_STAGES + e)) begin
            lane_load = 1'b1;
            lane_rank = 2'(q);
            lane_second = 1'(e);
          end
        end
      end
    end
  end

  // Beats for every stack: headers, the column beat, scaled-row halves and channel rows
  logic [191:0] header_beat;
  logic [191:0] load_header;

  always_comb begin
    header_beat = '0;
    if (state == ELIM) begin
      header_beat[47:24] = reciprocal;
      header_beat[HEADER_PHASE_LSB +: 2] = PHASE_STEP;
      header_beat[HEADER_STEP_LSB +: 4] = step;
    end else begin
      header_beat[HEADER_PHASE_LSB +: 2] = PHASE_PRODUCT;
    end
    load_header = '0;
    load_header[HEADER_PHASE_LSB +: 2] = PHASE_LOAD;
  end

  always_comb begin
    array_valid = 1'b0;
    array_column = 1'b0;
    array_data = header_beat;
    if (load_go) begin
      array_valid = 1'b1;
      array_data = load_header;
    end
    if (state == ELIM && lambda == 6'd1) begin
      array_valid = 1'b1;
    end
    if (state == ELIM && lambda == 6'd2) begin
      array_valid = 1'b1;
      array_column = 1'b1;
    end
    if (scaled_valid) begin
      array_valid = 1'b1;
      array_data = scaled_beat;
    end
    if (state == PRODUCT && omega == 8'(PRODUCT_LEAD - 1)) begin
      array_valid = 1'b1;
    end
    if (state == PRODUCT && omega >= 8'(PRODUCT_LEAD) && omega < 8'(PRODUCT_LEAD + 16)) begin
      array_valid = 1'b1;
      array_data = channel_beat;
    end
  end

  assign product_on = (state == PRODUCT);
  assign product_time = omega;

  // Hand-off of the weights at level 0. The rows of W leave level 0 while the last sums of the
  // product are still being formed, so a saturation seen after the hand-off follows separately.
  assign handoff = !handed && output_ready
                   && ((state == PRODUCT && omega >= 8'(HANDOFF_START)) || state == HANDOFF);
  assign handoff_flags = {array_flags[3], array_flags[2],
                          array_flags[1] | pivot_sat | array_sat_seen | array_sat, pivot_flag};
  assign late_sat = handed && (state == PRODUCT) && (array_sat_seen || array_sat);
  assign handoff_set = array_set;
  assign product_set = array_set;

endmodule
