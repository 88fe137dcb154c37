// Pivot unit: the pivot register, the reciprocal, the staging of the next pivot row and two
// scaling lanes. The pivot register holds the real part of the returned pivot for the whole
// step, so the reciprocal's output stays valid from its fourth cycle until the next pivot
// arrives, and the lanes and the header take it from there without another register.
module irc_pivot
  import irc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [3:0]           pivot_strobe,
  input  logic [3:0][23:0]     pivot_value,
  input  logic [3:0][1:0]      row_write,
  input  logic [3:0][1:0][3:0] row_index,
  input  logic [3:0][1:0][47:0] row_value,

  input  logic                 snoop_valid,
  input  logic [3:0]           snoop_index,
  input  logic [191:0]         snoop_data,

  input  logic                 lane_load,
  input  logic [3:0]           lane_step,
  input  logic [1:0]           lane_rank,
  input  logic                 lane_second,

  input  logic                 header_sample,
  input  logic                 flags_clear,

  output logic [23:0]          reciprocal,
  output logic                 scaled_valid,
  output logic [191:0]         scaled_beat,
  output logic                 pivot_flag,
  output logic                 sat_flag
);

  localparam int S = MSUB_STAGES;

  // Pivot register: the load gives the first pivot, the returns the others
  logic [23:0] pivot;
  logic [23:0] pivot_next;
  logic        pivot_load;

  always_comb begin
    pivot_next = '0;
    for (int s = 0; s < 4; s++) begin
      if (pivot_strobe[s]) begin
        pivot_next = pivot_next | pivot_value[s];
      end
    end
  end

  assign pivot_load = (|pivot_strobe) || (snoop_valid && snoop_index == 4'd12);

  always_ff @(posedge clk) begin
    if (pivot_load) begin
      pivot <= (|pivot_strobe) ? pivot_next : snoop_data[47:24];
    end
  end

  logic recip_valid;
  logic recip_pivot;

  irc_recip #(
    .STAGES (RECIP_STAGES)
  ) u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (1'b1),
    .p         (pivot),
    .out_valid (recip_valid),
    .r         (reciprocal),
    .out_pivot (recip_pivot)
  );

  // Next pivot row, from the load for step 0 and from the pivot stack's returns after
  logic [15:0][47:0] row;

  for (genvar j = 0; j < 16; j++) begin : g_row
    logic [1:0]  hit;
    logic [47:0] value;

    always_comb begin
      hit = '0;
      value = '0;
      for (int s = 0; s < 4; s++) begin
        for (int m = 0; m < 2; m++) begin
          if (row_write[s][m] && row_index[s][m] == 4'(j)) begin
            hit[m] = 1'b1;
            value = value | row_value[s][m];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (snoop_valid && snoop_index == 4'(4 * (3 - j / 4))) begin
        row[j] <= snoop_data[48 * (j % 4) +: 48];
      end else if (|hit) begin
        row[j] <= value;
      end
    end
  end

  // Scaling lanes: w_j = a_kj * r, two elements of one half beat a cycle
  logic [1:0]  level;
  logic        half;
  logic [3:0]  first_index;
  logic [1:0]  lane_skip;

  assign level = next_level(lane_step) + lane_rank;
  assign half = leading_half(lane_step[1:0], lane_rank) ^ lane_second;
  assign first_index = {level, half, 1'b0};

  // The pivot's own column gets r in the tile, so its product is not formed
  assign lane_skip[0] = (first_index == lane_step);
  assign lane_skip[1] = ((first_index | 4'd1) == lane_step);

  logic [1:0]        op_valid;
  logic [1:0][47:0]  op_b;
  logic              op_half;
  logic [1:0]        out_valid;
  logic [1:0][47:0]  out_d;
  logic [1:0]        out_sat;
  logic [S-1:0]      pipe_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= '0;
    end else begin
      op_valid[0] <= lane_load && !lane_skip[0];
      op_valid[1] <= lane_load && !lane_skip[1];
    end
  end

  always_ff @(posedge clk) begin
    op_b[0] <= row[first_index];
    op_b[1] <= row[first_index | 4'd1];
    op_half <= half;
    pipe_half <= {pipe_half[S-2:0], op_half};
  end

  logic         op_load;
  logic [S-1:0] pipe_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_load <= 1'b0;
      pipe_load <= '0;
    end else begin
      op_load <= lane_load;
      pipe_load <= {pipe_load[S-2:0], op_load};
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_lane
    irc_fp24_scale #(
      .STAGES (S)
    ) u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (op_valid[m]),
      .b         (op_b[m]),
      .r         (reciprocal),
      .out_valid (out_valid[m]),
      .d         (out_d[m]),
      .out_sat   (out_sat[m])
    );
  end

  assign scaled_valid = pipe_load[S-1];
  assign scaled_beat = pipe_half[S-1] ? {out_d[1], out_d[0], 96'h0} : {96'h0, out_d[1], out_d[0]};

  // Flags of the matrix
  always_ff @(posedge clk) begin
    if (!rst_n || flags_clear) begin
      pivot_flag <= 1'b0;
      sat_flag <= 1'b0;
    end else begin
      if (header_sample && recip_valid && recip_pivot) begin
        pivot_flag <= 1'b1;
      end
      if ((out_valid[0] && out_sat[0]) || (out_valid[1] && out_sat[1])) begin
        sat_flag <= 1'b1;
      end
    end
  end

endmodule
