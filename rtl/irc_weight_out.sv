// Weight output. It drains the rows of W from level 0 in order, reads the matching channel
// rows from the buffer, forms the SINR of the four layers in two real lanes (two layers each)
// and sends the 16 weight rows and the SINR beat on the weights stream. Rows wait in a small
// buffer until their SINR term has been issued and the stream takes them, and a row is
// requested only when the buffer has room for it, so back-pressure never loses a row.
module irc_weight_out
  import irc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_port_n,

  input  logic                  handoff,
  input  logic [3:0]            handoff_flags,
  input  logic                  handoff_set,
  input  logic                  late_sat,
  output logic                  ready,
  output logic                  drained,

  input  logic [3:0][95:0]      return_data,
  input  logic [3:0]            return_valid,

  output logic [3:0]            drain_request,
  output logic [1:0]            drain_row,
  input  logic [3:0]            drain_sent,

  output logic [3:0]            sinr_read,
  output logic [6:0]            sinr_address,
  input  logic [3:0]            sinr_valid,
  input  logic [3:0][63:0]      sinr_data,

  output logic [1:0]            set_release,

  output logic                  wgt_tvalid,
  input  logic                  wgt_tready,
  output logic [191:0]          wgt_tdata,
  output logic                  wgt_tlast,

  output logic                  evt_done,
  output logic [3:0]            evt_flags,
  output logic                  busy
);

  localparam int S = MSUB_STAGES;
  // Rows are requested every three cycles and the lanes take one every S cycles, so four-stage
  // cells need a deeper buffer to finish the requests as early
  localparam int ENTRIES = (MSUB_STAGES > 3) ? 8 : 4;
  localparam int PTR = $clog2(ENTRIES);
  localparam int COUNT = PTR + 1;

  // Matrix being drained
  logic       active;
  logic       set;
  logic [3:0] flags;
  logic       sinr_sat;
  logic       sinr_pushed;

  // Row requests: a drain request and three channel-row reads for each row
  logic [4:0] request_row;
  logic       draining;
  logic [1:0] read_word;
  logic       reading;
  logic [COUNT-1:0] allocated;
  logic [COUNT-1:0] h_pending;
  logic [COUNT-1:0] h_count;
  logic       request_next;
  logic       entry_free;
  logic [3:0] drain_target;
  logic [3:0] read_row;
  logic       drain_done;

  // The next row starts with the last read of the previous one
  assign drain_done = |(drain_sent & drain_request);
  assign request_next = active && !request_row[4]
                        && (!reading || read_word == 2'd2) && (!draining || drain_done)
                        && (allocated < COUNT'(ENTRIES)) && (h_count + h_pending < COUNT'(ENTRIES));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      set <= 1'b0;
      flags <= '0;
      request_row <= '0;
      draining <= 1'b0;
      reading <= 1'b0;
      read_word <= '0;
      drain_target <= '0;
      read_row <= '0;
    end else begin
      if (handoff) begin
        active <= 1'b1;
        set <= handoff_set;
        flags <= handoff_flags;
        request_row <= '0;
      end else if (sinr_pushed) begin
        active <= 1'b0;
      end
      if (!handoff && late_sat) begin
        flags[1] <= 1'b1;
      end
      if (request_next) begin
        draining <= 1'b1;
        reading <= 1'b1;
        read_word <= '0;
        drain_target <= request_row[3:0];
        read_row <= request_row[3:0];
        request_row <= request_row + 5'd1;
      end else begin
        if (drain_done) begin
          draining <= 1'b0;
        end
        if (reading) begin
          read_word <= read_word + 2'd1;
          if (read_word == 2'd2) begin
            reading <= 1'b0;
          end
        end
      end
    end
  end

  assign ready = !active;

  // Every row of the handed-off W has been requested from level 0, so the array may start the
  // next matrix
  logic [4:0] rows_drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_drained <= 5'd16;
    end else begin
      if (handoff) begin
        rows_drained <= '0;
      end else if (drain_done) begin
        rows_drained <= rows_drained + 5'd1;
      end
    end
  end

  assign drained = (rows_drained == 5'd16);
  assign drain_row = drain_target[1:0];

  always_comb begin
    drain_request = '0;
    sinr_read = '0;
    drain_request[drain_target[3:2]] = draining;
    sinr_read[read_row[3:2]] = reading;
  end

  assign sinr_address = {set, 6'd48} + 7'(3 * int'(read_row[1:0])) + 7'(read_word);

  // The set is free once the last channel row has been read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_release <= '0;
    end else begin
      set_release <= '0;
      if (reading && read_word == 2'd2 && read_row == 4'd15) begin
        set_release <= {set, !set};
      end
    end
  end

  // Channel rows, in the order they were read
  logic [63:0]       word;
  logic              word_valid;
  logic [1:0]        word_count;
  logic [127:0]      h_low;
  logic [ENTRIES-1:0][191:0] h_row;
  logic [PTR-1:0]    h_write_ptr;
  logic [PTR-1:0]    h_read_ptr;
  logic              h_pop;

  always_comb begin
    word = '0;
    for (int s = 0; s < 4; s++) begin
      if (sinr_valid[s]) begin
        word = word | sinr_data[s];
      end
    end
  end

  assign word_valid = |sinr_valid;

  always_ff @(posedge clk) begin
    if (word_valid && word_count == 2'd0) begin
      h_low[63:0] <= word;
    end
    if (word_valid && word_count == 2'd1) begin
      h_low[127:64] <= word;
    end
    for (int n = 0; n < ENTRIES; n++) begin
      if (word_valid && word_count == 2'd2 && h_write_ptr == PTR'(n)) begin
        h_row[n] <= {word, h_low};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
      h_write_ptr <= '0;
      h_read_ptr <= '0;
      h_count <= '0;
      h_pending <= '0;
    end else begin
      if (word_valid) begin
        word_count <= (word_count == 2'd2) ? 2'd0 : word_count + 2'd1;
      end
      if (word_valid && word_count == 2'd2) begin
        h_write_ptr <= h_write_ptr + PTR'(1);
      end
      if (h_pop) begin
        h_read_ptr <= h_read_ptr + PTR'(1);
      end
      h_count <= h_count + COUNT'(word_valid && word_count == 2'd2) - COUNT'(h_pop);
      h_pending <= h_pending + COUNT'(request_next) - COUNT'(word_valid && word_count == 2'd2);
    end
  end

  // Rows of W from the return registers, two beats a row
  logic [95:0]           half_data;
  logic                  half_valid;
  logic                  half_second;
  logic [95:0]           w_low;
  logic [ENTRIES-1:0][191:0] entry;
  logic [ENTRIES-1:0]    entry_full;
  logic [ENTRIES-1:0]    entry_done;
  logic [ENTRIES-1:0]    entry_last;
  logic [PTR-1:0]        write_ptr;
  logic [PTR-1:0]        lane_ptr;
  logic [PTR-1:0]        out_ptr;
  logic [2:0]            halves_due;
  logic                  row_write;
  logic                  sinr_write;
  logic [191:0]          sinr_beat;

  always_comb begin
    half_data = '0;
    for (int s = 0; s < 4; s++) begin
      if (return_valid[s]) begin
        half_data = half_data | return_data[s];
      end
    end
  end

  assign half_valid = (|return_valid) && (halves_due != 3'd0);
  assign row_write = half_valid && half_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halves_due <= '0;
      half_second <= 1'b0;
    end else begin
      halves_due <= halves_due + ((|(drain_sent & drain_request)) ? 3'd2 : 3'd0)
                    - 3'(half_valid);
      if (half_valid) begin
        half_second <= !half_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (half_valid && !half_second) begin
      w_low <= half_data;
    end
  end

  for (genvar n = 0; n < ENTRIES; n++) begin : g_entry
    always_ff @(posedge clk) begin
      if (row_write && write_ptr == PTR'(n)) begin
        entry[n] <= {half_data, w_low};
      end else if (sinr_write && write_ptr == PTR'(n)) begin
        entry[n] <= sinr_beat;
      end
    end
  end

  // SINR lanes: lane 0 takes layers 0 and 1, lane 1 layers 2 and 3
  logic [3:0]       lane_row;
  logic             lane_start;
  logic             lane_phase;
  logic [5:0]       since;
  logic             op_valid;
  logic             op_phase;
  logic             op_first;
  logic             op_bypass;
  logic [1:0][47:0] op_b;
  logic [1:0][47:0] op_c;
  logic [1:0][23:0] lane_a;
  logic [1:0]       lane_valid;
  logic [1:0][23:0] lane_d;
  logic [1:0]       lane_sat;
  logic [S-1:0]     pipe_valid;
  logic [S-1:0]     pipe_phase;
  logic [3:0][23:0] acc;

  logic lane_done_all;

  assign lane_start = active && !lane_phase && entry_full[lane_ptr] && !entry_done[lane_ptr]
                      && !entry_last[lane_ptr] && (h_count != '0)
                      && (lane_row == 4'd0 || since >= 6'(S - 1))
                      && !(lane_row == 4'd0 && lane_done_all);
  assign h_pop = lane_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_phase <= 1'b0;
      lane_row <= '0;
      lane_ptr <= '0;
      since <= '0;
      lane_done_all <= 1'b0;
    end else begin
      if (handoff) begin
        lane_row <= '0;
        lane_done_all <= 1'b0;
      end
      if (since != 6'h3F) begin
        since <= since + 6'd1;
      end
      if (sinr_write) begin
        lane_ptr <= lane_ptr + PTR'(1);
      end
      if (lane_start) begin
        lane_phase <= 1'b1;
        since <= '0;
      end else if (lane_phase) begin
        lane_phase <= 1'b0;
        lane_ptr <= lane_ptr + PTR'(1);
        lane_row <= lane_row + 4'd1;
        if (lane_row == 4'd15) begin
          lane_done_all <= 1'b1;
        end
      end
    end
  end

  // Operands a cycle ahead; the accumulator comes straight from the lane when the rows
  // follow at the lane's latency, and from the accumulator registers otherwise
  logic [191:0] h_head;
  logic [191:0] w_entry;

  assign h_head = h_row[h_read_ptr];
  assign w_entry = entry[lane_ptr];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      logic [47:0] h_value;
      logic [47:0] w_value;
      h_value = h_head[48 * (2 * m + int'(lane_phase)) +: 48];
      w_value = w_entry[48 * (2 * m + int'(lane_phase)) +: 48];
      op_b[m] <= h_value;
      op_c[m] <= {~w_value[47], w_value[46:0]};
    end
    op_phase <= lane_phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_first <= 1'b0;
      op_bypass <= 1'b0;
    end else begin
      op_valid <= lane_start || lane_phase;
      if (lane_start) begin
        op_first <= (lane_row == 4'd0);
        op_bypass <= (since == 6'(S - 1));
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_lane
    assign lane_a[m] = op_first ? 24'h0 : (op_bypass ? lane_d[m] : acc[2 * m + int'(op_phase)]);

    irc_msub_real #(
      .STAGES (S)
    ) u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (op_valid),
      .a         (lane_a[m]),
      .b         (op_b[m]),
      .c         (op_c[m]),
      .out_valid (lane_valid[m]),
      .d         (lane_d[m]),
      .out_sat   (lane_sat[m])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[S-2:0], op_valid};
    end
  end

  always_ff @(posedge clk) begin
    pipe_phase <= {pipe_phase[S-2:0], op_phase};
  end

  always_ff @(posedge clk) begin
    if (pipe_valid[S-1] && !pipe_phase[S-1]) begin
      acc[0] <= lane_d[0];
      acc[2] <= lane_d[1];
    end
    if (pipe_valid[S-1] && pipe_phase[S-1]) begin
      acc[1] <= lane_d[0];
      acc[3] <= lane_d[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || handoff) begin
      sinr_sat <= 1'b0;
    end else if ((lane_valid[0] && lane_sat[0]) || (lane_valid[1] && lane_sat[1])) begin
      sinr_sat <= 1'b1;
    end
  end

  // SINR beat, once the last row's results are in the accumulators
  logic [S+1:0] finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= '0;
    end else begin
      finish <= {finish[S:0], lane_phase && lane_row == 4'd15};
    end
  end

  logic sinr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || handoff) begin
      sinr_ready <= 1'b0;
    end else if (finish[S+1]) begin
      sinr_ready <= 1'b1;
    end else if (sinr_write) begin
      sinr_ready <= 1'b0;
    end
  end

  assign entry_free = !entry_full[write_ptr];
  assign sinr_write = active && sinr_ready && entry_free && !row_write;
  assign sinr_pushed = sinr_write;
  assign sinr_beat = {acc[3], 24'h0, acc[2], 24'h0, acc[1], 24'h0,
                      acc[0], 20'h0, flags[3:2], flags[1] | sinr_sat, flags[0]};

  // Entry bookkeeping. The SINR beat holds an entry too, until the stream takes it, so that the
  // next matrix's first rows are asked for only when the buffer has room for them.
  logic out_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_full <= '0;
      entry_done <= '0;
      entry_last <= '0;
      write_ptr <= '0;
      out_ptr <= '0;
      allocated <= '0;
    end else begin
      for (int n = 0; n < ENTRIES; n++) begin
        if ((row_write || sinr_write) && write_ptr == PTR'(n)) begin
          entry_full[n] <= 1'b1;
          entry_done[n] <= sinr_write;
          entry_last[n] <= sinr_write;
        end
        if (lane_phase && lane_ptr == PTR'(n)) begin
          entry_done[n] <= 1'b1;
        end
        if (out_load && out_ptr == PTR'(n)) begin
          entry_full[n] <= 1'b0;
        end
      end
      if (row_write || sinr_write) begin
        write_ptr <= write_ptr + PTR'(1);
      end
      if (out_load) begin
        out_ptr <= out_ptr + PTR'(1);
      end
      allocated <= allocated + COUNT'(request_next) + COUNT'(sinr_write) - COUNT'(out_load);
    end
  end

  // Output register. The port's valid drops in the cycle the reset synchronizer asserts.
  logic out_valid;

  assign out_load = entry_full[out_ptr] && entry_done[out_ptr] && (!out_valid || wgt_tready);

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
    end else if (wgt_tready) begin
      out_valid <= 1'b0;
    end
  end

  assign wgt_tvalid = out_valid & rst_port_n;

  // Busy until the stream takes the SINR beat. A beat that waits in the buffer for the output
  // register counts too, since active has fallen by then and wgt_tvalid has not risen.
  assign busy = active || wgt_tvalid || (|entry_full);

  always_ff @(posedge clk) begin
    if (out_load) begin
      wgt_tdata <= entry[out_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      wgt_tlast <= 1'b0;
    end else if (out_load) begin
      wgt_tlast <= entry_last[out_ptr];
    end
  end

  assign evt_done = wgt_tvalid && wgt_tready && wgt_tlast;
  assign evt_flags = wgt_tdata[3:0];

endmodule
