// Loader from the covariance and channel streams into the covariance buffer.
// Each stream has its own receiver and writer, and packet n of either stream
// fills buffer set n mod 2, which is full once both packets are written and
// until the sequencer releases it. When a covariance beat and a channel beat
// are ready to start on the same SRAM in the same cycle, the channel beat is
// written first and the covariance beat starts after its three words. A beat
// that has started is never interrupted.

module irc_loader (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cov_tvalid,
  output logic             cov_tready,
  input  logic [191:0]     cov_tdata,
  input  logic             cov_tlast,

  input  logic             chan_tvalid,
  output logic             chan_tready,
  input  logic [191:0]     chan_tdata,
  input  logic             chan_tlast,

  input  logic             enable,
  input  logic [23:0]      diag_load,

  output logic [3:0]       wr_en,
  output logic [3:0][6:0]  wr_addr,
  output logic [3:0][63:0] wr_data,

  output logic [1:0]       set_full,
  output logic [1:0][3:0]  set_flags,
  input  logic [1:0]       set_release,

  output logic             busy
);

  // Covariance stream
  logic           cov_valid;
  logic           cov_ready;
  logic [191:0]   cov_data;
  logic [5:0]     cov_index;
  logic           cov_set;
  logic           cov_early;
  logic           cov_start;
  logic           cov_start_set;
  logic [1:0]     cov_framing;
  logic           cov_receiver_busy;
  logic [1:0][23:0] set_diag_load;
  logic           cov_request;
  logic           cov_grant;
  logic [1:0]     cov_sram;
  logic           cov_sram_busy;
  logic           cov_word_valid;
  logic [6:0]     cov_word_addr;
  logic [63:0]    cov_word_data;
  logic           cov_done;
  logic           cov_done_set;
  logic [1:0]     cov_saturation;
  logic           cov_writer_busy;

  irc_stream_receiver #(
    .BEATS       (64),
    .INDEX_WIDTH (6)
  ) u_cov_receiver (
    .clk          (clk),
    .rst_n        (rst_n),
    .tvalid       (cov_tvalid),
    .tready       (cov_tready),
    .tdata        (cov_tdata),
    .tlast        (cov_tlast),
    .enable       (enable),
    .set_release  (set_release),
    .out_valid    (cov_valid),
    .out_ready    (cov_ready),
    .out_data     (cov_data),
    .out_index    (cov_index),
    .out_set      (cov_set),
    .out_early    (cov_early),
    .packet_start (cov_start),
    .packet_set   (cov_start_set),
    .framing      (cov_framing),
    .busy         (cov_receiver_busy)
  );

  // Loading copy per set
  always_ff @(posedge clk) begin
    if (cov_start) begin
      set_diag_load[cov_start_set] <= diag_load;
    end
  end

  irc_stream_writer #(
    .BEATS       (64),
    .INDEX_WIDTH (6),
    .COVARIANCE  (1'b1)
  ) u_cov_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (cov_valid),
    .in_ready      (cov_ready),
    .in_data       (cov_data),
    .in_index      (cov_index),
    .in_set        (cov_set),
    .in_early      (cov_early),
    .diag_load     (set_diag_load),
    .start_request (cov_request),
    .start_grant   (cov_grant),
    .sram          (cov_sram),
    .sram_busy     (cov_sram_busy),
    .word_valid    (cov_word_valid),
    .word_addr     (cov_word_addr),
    .word_data     (cov_word_data),
    .done          (cov_done),
    .done_set      (cov_done_set),
    .saturation    (cov_saturation),
    .busy          (cov_writer_busy)
  );

  // Channel stream
  logic           chan_valid;
  logic           chan_ready;
  logic [191:0]   chan_data;
  logic [3:0]     chan_index;
  logic           chan_set;
  logic           chan_early;
  logic [1:0]     chan_framing;
  logic           chan_receiver_busy;
  logic           chan_request;
  logic           chan_grant;
  logic [1:0]     chan_sram;
  logic           chan_sram_busy;
  logic           chan_word_valid;
  logic [6:0]     chan_word_addr;
  logic [63:0]    chan_word_data;
  logic           chan_done;
  logic           chan_done_set;
  logic           chan_writer_busy;

  irc_stream_receiver #(
    .BEATS       (16),
    .INDEX_WIDTH (4)
  ) u_chan_receiver (
    .clk          (clk),
    .rst_n        (rst_n),
    .tvalid       (chan_tvalid),
    .tready       (chan_tready),
    .tdata        (chan_tdata),
    .tlast        (chan_tlast),
    .enable       (1'b1),
    .set_release  (set_release),
    .out_valid    (chan_valid),
    .out_ready    (chan_ready),
    .out_data     (chan_data),
    .out_index    (chan_index),
    .out_set      (chan_set),
    .out_early    (chan_early),
    .packet_start (),
    .packet_set   (),
    .framing      (chan_framing),
    .busy         (chan_receiver_busy)
  );

  irc_stream_writer #(
    .BEATS       (16),
    .INDEX_WIDTH (4),
    .COVARIANCE  (1'b0)
  ) u_chan_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (chan_valid),
    .in_ready      (chan_ready),
    .in_data       (chan_data),
    .in_index      (chan_index),
    .in_set        (chan_set),
    .in_early      (chan_early),
    .diag_load     ('0),
    .start_request (chan_request),
    .start_grant   (chan_grant),
    .sram          (chan_sram),
    .sram_busy     (chan_sram_busy),
    .word_valid    (chan_word_valid),
    .word_addr     (chan_word_addr),
    .word_data     (chan_word_data),
    .done          (chan_done),
    .done_set      (chan_done_set),
    .saturation    (),
    .busy          (chan_writer_busy)
  );

  // SRAM write port arbitration
  // A beat may start only on an SRAM that the other stream is not in the
  // middle of, and the channel stream wins a tie.
  assign chan_grant = chan_request && !(cov_sram_busy && (cov_sram == chan_sram));
  assign cov_grant = cov_request
                     && !(chan_sram_busy && (chan_sram == cov_sram))
                     && !(chan_request && (chan_sram == cov_sram));

  // Write port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        wr_en[s] <= (cov_word_valid && (cov_sram == 2'(s)))
                    || (chan_word_valid && (chan_sram == 2'(s)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (chan_word_valid && (chan_sram == 2'(s))) begin
        wr_addr[s] <= chan_word_addr;
        wr_data[s] <= chan_word_data;
      end else if (cov_word_valid && (cov_sram == 2'(s))) begin
        wr_addr[s] <= cov_word_addr;
        wr_data[s] <= cov_word_data;
      end
    end
  end

  // Buffer sets
  // A set's last word reaches its SRAM a cycle after the writer finishes,
  // through the write port registers, so the done pulses wait a cycle too.
  logic [1:0] cov_written;
  logic [1:0] chan_written;
  logic       cov_done_late;
  logic       cov_done_set_late;
  logic       chan_done_late;
  logic       chan_done_set_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_done_late <= 1'b0;
      chan_done_late <= 1'b0;
    end else begin
      cov_done_late <= cov_done;
      chan_done_late <= chan_done;
    end
  end

  always_ff @(posedge clk) begin
    cov_done_set_late <= cov_done_set;
    chan_done_set_late <= chan_done_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_written <= '0;
      chan_written <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (set_release[p]) begin
          cov_written[p] <= 1'b0;
          chan_written[p] <= 1'b0;
        end
        if (cov_done_late && (cov_done_set_late == 1'(p))) begin
          cov_written[p] <= 1'b1;
        end
        if (chan_done_late && (chan_done_set_late == 1'(p))) begin
          chan_written[p] <= 1'b1;
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_set
    assign set_full[p] = cov_written[p] && chan_written[p];
    assign set_flags[p] = {chan_framing[p], cov_framing[p], cov_saturation[p], 1'b0};
  end

  assign busy = cov_receiver_busy || cov_writer_busy || cov_done_late
                || chan_receiver_busy || chan_writer_busy || chan_done_late;

endmodule
