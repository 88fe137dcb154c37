// Biela-IRC: a 16x16 complex Gauss-Jordan weight solver. The strip along the south edge holds
// the loader, the covariance buffer, the sequencer, the pivot unit, the launch and return
// units of the four stacks and the weight output; the 16 tiles above it form four stacks of
// four, each with a broadcast bus running north and a return bus running south.
module biela_irc
  import irc_pkg::*;
(
  input  logic         clk,
  input  logic         clk_reg,
  input  logic         rst_n,
  input  logic         rst_reg_n,

  input  logic         cov_tvalid,
  output logic         cov_tready,
  input  logic [191:0] cov_tdata,
  input  logic         cov_tlast,

  input  logic         chan_tvalid,
  output logic         chan_tready,
  input  logic [191:0] chan_tdata,
  input  logic         chan_tlast,

  output logic         wgt_tvalid,
  input  logic         wgt_tready,
  output logic [191:0] wgt_tdata,
  output logic         wgt_tlast,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  // Chain 16 holds the clk_reg domain and is stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  assign scan_out = '0;

  // Resets: the handshake registers take the synchronizer output, the rest one cycle later
  logic rst_sync_n;
  logic rst_strip_n;
  logic rst_array_n;
  logic rst_reg_sync_n;

  irc_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    rst_strip_n <= rst_sync_n;
  end

  assign rst_array_n = rst_strip_n;

  irc_reset_sync u_reset_sync_reg (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .rst_sync_n  (rst_reg_sync_n)
  );

  // Register port
  logic        ctrl_enable;
  logic [23:0] diag_load;
  logic        stat_busy;
  logic [1:0]  stat_sets;
  logic        evt_done;
  logic [3:0]  evt_flags;

  irc_regs u_regs (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_sync_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .ctrl_enable (ctrl_enable),
    .diag_load   (diag_load),
    .stat_busy   (stat_busy),
    .stat_sets   (stat_sets),
    .evt_done    (evt_done),
    .evt_flags   (evt_flags)
  );

  // Loader and covariance buffer
  logic [3:0]       wr_en;
  logic [3:0][6:0]  wr_addr;
  logic [3:0][63:0] wr_data;
  logic [3:0]       rd_en;
  logic [3:0][6:0]  rd_addr;
  logic [3:0][63:0] rd_data;
  logic [1:0]       set_full;
  logic [1:0][3:0]  set_flags;
  logic [1:0]       set_release;
  logic             loader_busy;

  irc_loader u_loader (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .cov_tvalid  (cov_tvalid),
    .cov_tready  (cov_tready),
    .cov_tdata   (cov_tdata),
    .cov_tlast   (cov_tlast),
    .chan_tvalid (chan_tvalid),
    .chan_tready (chan_tready),
    .chan_tdata  (chan_tdata),
    .chan_tlast  (chan_tlast),
    .enable      (ctrl_enable),
    .diag_load   (diag_load),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .set_full    (set_full),
    .set_flags   (set_flags),
    .set_release (set_release),
    .busy        (loader_busy)
  );

  irc_cov_buffer u_buffer (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  // Sequencer
  logic [3:0]       launch_done;
  logic             output_ready;
  logic [23:0]      reciprocal;
  logic             scaled_valid;
  logic [191:0]     scaled_beat;
  logic [191:0]     channel_beat;
  logic             array_sat;
  logic             pivot_flag;
  logic             pivot_sat;
  logic             array_valid;
  logic [191:0]     array_data;
  logic             array_column;
  logic             load_go;
  logic             load_set;
  logic             elim_start;
  logic             lane_load;
  logic [3:0]       lane_step;
  logic [1:0]       lane_rank;
  logic             lane_second;
  logic             header_sample;
  logic             flags_clear;
  logic             drained;
  logic             product_on;
  logic             product_set;
  logic [7:0]       product_time;
  logic             handoff;
  logic [3:0]       handoff_flags;
  logic             handoff_set;
  logic             late_sat;
  logic             sequencer_busy;

  irc_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_strip_n),
    .set_full      (set_full),
    .set_flags     (set_flags),
    .launch_done   (launch_done),
    .output_ready  (output_ready),
    .reciprocal    (reciprocal),
    .scaled_valid  (scaled_valid),
    .scaled_beat   (scaled_beat),
    .channel_beat  (channel_beat),
    .array_sat     (array_sat),
    .pivot_flag    (pivot_flag),
    .pivot_sat     (pivot_sat),
    .array_valid   (array_valid),
    .array_data    (array_data),
    .array_column  (array_column),
    .load_go       (load_go),
    .load_set      (load_set),
    .elim_start    (elim_start),
    .lane_load     (lane_load),
    .lane_step     (lane_step),
    .lane_rank     (lane_rank),
    .lane_second   (lane_second),
    .header_sample (header_sample),
    .flags_clear   (flags_clear),
    .drained       (drained),
    .product_on    (product_on),
    .product_set   (product_set),
    .product_time  (product_time),
    .handoff       (handoff),
    .handoff_flags (handoff_flags),
    .handoff_set   (handoff_set),
    .late_sat      (late_sat),
    .busy          (sequencer_busy)
  );

  // Stacks: launch units, return capture and the wires between the tiles
  logic [3:0][4:0][191:0]   bc_data;
  logic [3:0][4:0]          bc_valid;
  logic [3:0][4:0]          bc_drain;
  logic [3:0][4:0][95:0]    rt_data;
  logic [3:0][4:0]          rt_valid;
  logic [3:0][4:0]          rt_sat;
  logic [3:0][4:0][3:0]     chain;

  logic [3:0][191:0]        assembly;
  logic [3:0]               snoop_valid;
  logic [3:0][3:0]          snoop_index;
  logic [3:0][95:0]         return_data;
  logic [3:0]               return_valid;
  logic [3:0]               return_sat;
  logic [3:0]               pivot_strobe;
  logic [3:0][23:0]         pivot_value;
  logic [3:0][1:0]          row_write;
  logic [3:0][1:0][3:0]     row_index;
  logic [3:0][1:0][47:0]    row_value;
  logic [3:0][191:0]        column;
  logic [3:0]               drain_request;
  logic [1:0]               drain_row;
  logic [3:0]               drain_sent;
  logic [3:0]               sinr_read;
  logic [6:0]               sinr_address;
  logic [3:0]               sinr_valid;

  for (genvar s = 0; s < 4; s++) begin : g_stack
    irc_launch #(
      .STACK (s)
    ) u_launch (
      .clk           (clk),
      .rst_n         (rst_strip_n),
      .array_valid   (array_valid),
      .array_data    (array_column ? column[s] : array_data),
      .load_go       (load_go),
      .load_set      (load_set),
      .load_done     (launch_done[s]),
      .drain_request (drain_request[s]),
      .drain_row     (drain_row),
      .drain_sent    (drain_sent[s]),
      .sinr_read     (sinr_read[s]),
      .sinr_address  (sinr_address),
      .sinr_valid    (sinr_valid[s]),
      .product_on    (product_on),
      .product_time  (product_time),
      .product_set   (product_set),
      .rd_en         (rd_en[s]),
      .rd_addr       (rd_addr[s]),
      .rd_data       (rd_data[s]),
      .assembly      (assembly[s]),
      .bc_data       (bc_data[s][0]),
      .bc_valid      (bc_valid[s][0]),
      .bc_drain      (bc_drain[s][0]),
      .snoop_valid   (snoop_valid[s]),
      .snoop_index   (snoop_index[s])
    );

    irc_return #(
      .STACK (s)
    ) u_return (
      .clk          (clk),
      .rst_n        (rst_strip_n),
      .bus_data     (rt_data[s][0]),
      .bus_valid    (rt_valid[s][0]),
      .bus_sat      (rt_sat[s][0]),
      .elim_start   (elim_start),
      .snoop_valid  (snoop_valid[s]),
      .snoop_index  (snoop_index[s]),
      .snoop_value  (assembly[s][47:0]),
      .data         (return_data[s]),
      .valid        (return_valid[s]),
      .sat          (return_sat[s]),
      .pivot_strobe (pivot_strobe[s]),
      .pivot_value  (pivot_value[s]),
      .row_write    (row_write[s]),
      .row_index    (row_index[s]),
      .row_value    (row_value[s]),
      .column       (column[s])
    );

    // Top of the stack: no sums from above, and the scan chains enter here
    assign rt_data[s][4] = '0;
    assign rt_valid[s][4] = 1'b0;
    assign rt_sat[s][4] = 1'b0;
    assign chain[s][4] = scan_in[4 * s +: 4];
  end

  assign array_sat = |return_sat;

  // Tiles
  irc_tile u_tile_s0_l0 (
    .clk          (clk),
    .rst_n        (rst_array_n),
    .scan_en      (scan_en),
    .scan_in      (chain[0][1]),
    .scan_out     (chain[0][0]),
    .pos_stack    (2'd0),
    .pos_level    (2'd0),
    .bc_in_data   (bc_data[0][0]),
    .bc_in_valid  (bc_valid[0][0]),
    .bc_in_drain  (bc_drain[0][0]),
    .bc_out_data  (bc_data[0][1]),
    .bc_out_valid (bc_valid[0][1]),
    .bc_out_drain (bc_drain[0][1]),
    .rt_in_data   (rt_data[0][1]),
    .rt_in_valid  (rt_valid[0][1]),
    .rt_in_sat    (rt_sat[0][1]),
    .rt_out_data  (rt_data[0][0]),
    .rt_out_valid (rt_valid[0][0]),
    .rt_out_sat   (rt_sat[0][0])
  );

  irc_tile u_tile_s0_l1 (
    .clk          (clk),
    .rst_n        (rst_array_n),
    .scan_en      (scan_en),
    .scan_in      (chain[0][2]),
    .scan_out     (chain[0][1]),
    .pos_stack    (2'd0),
    .pos_level    (2'd1),
    .bc_in_data   (bc_data[0][1]),
    .bc_in_valid  (bc_valid[0][1]),
    .bc_in_drain  (bc_drain[0][1]),
    .bc_out_data  (bc_data[0][2]),
    .bc_out_valid (bc_valid[0][2]),
    .bc_out_drain (bc_drain[0][2]),
    .rt_in_data   (rt_data[0][2]),
    .rt_in_valid  (rt_valid[0][2]),
    .rt_in_sat    (rt_sat[0][2]),
    .rt_out_data  (rt_data[0][1]),
    .rt_out_valid (rt_valid[0][1]),
    .rt_out_sat   (rt_sat[0][1])
  );

  irc_tile u_tile_s0_l2 (
    .clk          (clk),
    .rst_n        (rst_array_n),
    .scan_en      (scan_en),
    .scan_in      (chain[0][3]),
    .scan_out     (chain[0][2]),
    .pos_stack    (2'd0),
    .pos_level    (2'd2),
    .bc_in_data   (bc_data[0][2]),
    .bc_in_valid  (bc_valid[0][2]),
    .bc_in_drain  (bc_drain[0][2]),
    .bc_out_data  (bc_data[0][3]),
    .bc_out_valid (bc_valid[0][3]),
    .bc_out_drain (bc_drain[0][3]),
    .rt_in_data   (rt_data[0][3]),
    .rt_in_valid  (rt_valid[0][3]),
    .rt_in_sat    (rt_sat[0][3]),
    .rt_out_data  (rt_data[0][2]),
    .rt_out_valid (rt_valid[0][2]),
    .rt_out_sat   (rt_sat[0][2])
  );

  irc_tile u_tile_s0_l3 (
    .clk          (clk),
    .rst_n        (rst_array_n),
    .scan_en      (scan_en),
    .scan_in      (chain[0][4]),
    .scan_out     (chain[0][3]),
    .pos_stack    (2'd0),
    .pos_level    (2'd3),
    .bc_in_data   (bc_data[0][3]),
    .bc_in_valid  (bc_valid[0][3]),
    .bc_in_drain  (bc_drain[0][3]),
    .bc_out_data  (bc_data[0][4]),
    .bc_out_valid (bc_valid[0][4]),
    .bc_out_drain (bc_drain[0][4]),
    .rt_in_data   (rt_data[0][4]),
    .rt_in_valid  (rt_valid[0][4]),
    .rt_in_sat    (rt_sat[0][4]),
    .rt_out_data  (rt_data[0][3]),
    .rt_out_valid (rt_valid[0][3]),
    .rt_out_sat   (rt_sat[0][3])
  );

  irc_tile u_tile_s1_l0 (
    .clk          (clk),
    .rst_n        (rst_array_n),
    .scan_en      (scan_en),
    .scan_in      (chain[1][1]),
    .scan_out     (chain[1][0]),
    .pos_stack    (2'd1),
    .pos_level    (2'd0),
    .bc_in_data   (bc_data[1][0]),
    .bc_in_valid  (bc_valid[1][0]),
    .bc_in_drain  (bc_drain[1][0]),
    .bc_out_data  (bc_data[1][1]),
    .bc_out_valid (bc_valid[1][1]),
    .bc_out_drain (bc_drain[1][1]),
    .rt_in_data   (rt_data[1][1]),
    .rt_in_valid  (rt_valid[1][1]),
    .rt_in_sat    (rt_sat[1][1]),
    .rt_out_data  (rt_data[1][0]),
    .rt_out_valid (rt_valid[1][0]),
    .rt_out_sat   (rt_sat[1][0])
  );

  irc_tile u_tile_s1_l1 (
    .clk          (clk),
    .rst_n        (rst_array_n),
    .scan_en      (scan_en),
    .scan_in      (chain[1][2]),
    .scan_out     (chain[1][1]),
    .pos_stack    (2'd1),
    .pos_level    (2'd1),
    .bc_in_data   (bc_data[1][1]),
    .bc_in_valid  (bc_valid[1][1]),
    .bc_in_drain  (bc_drain[1][1]),
    .bc_out_data  (bc_data[1][2]),
    .bc_out_valid (bc_valid[1][2]),
    .bc_out_drain (bc_drain[1][2]),
    .rt_in_data   (rt_data[1][2]),
    .rt_in_valid  (rt_valid[1][2]),
    .rt_in_sat    (rt_sat[1][2]),
    .rt_out_data  (rt_data[1][1]),
    .rt_out_valid (rt_valid[1][1]),
    .rt_out_sat   (rt_sat[1][1])
  );

  irc_tile u_tile_s1_l2 (
    .clk          (clk),
    .rst_n        (rst_array_n),
    .scan_en      (scan_en),
    .scan_in      (chain[1][3]),
    .scan_out     (chain[1][2]),
    .pos_stack    (2'd1),
    .pos_level    (2'd2),
    .bc_in_data   (bc_data[1][2]),
    .bc_in_valid  (bc_valid[1][2]),
    .bc_in_drain  (bc_drain[1][2]),
    .bc_out_data  (bc_data[1][3]),
    .bc_out_valid (bc_valid[1][3]),
    .bc_out_drain (bc_drain[1][3]),
    .rt_in_data   (rt_data[1][3]),
    .rt_in_valid  (rt_valid[1][3]),
    .rt_in_sat    (rt_sat[1][3]),
    .rt_out_data  (rt_data[1][2]),
    .rt_out_valid (rt_valid[1][2]),
    .rt_out_sat   (rt_sat[1][2])
  );

  irc_tile u_tile_s1_l3 (
    .clk          (clk),
    .rst_n        (rst_array_n),
    .scan_en      (scan_en),
    .scan_in      (chain[1][4]),
    .scan_out     (chain[1][3]),
    .pos_stack    (2'd1),
    .pos_level    (2'd3),
    .bc_in_data   (bc_data[1][3]),
    .bc_in_valid  (bc_valid[1][3]),
    .bc_in_drain  (bc_drain[1][3]),
    .bc_out_data  (bc_data[1][4]),
    .bc_out_valid (bc_valid[1][4]),
    .bc_out_drain (bc_drain[1][4]),
    .rt_in_data   (rt_data[1][4]),
    .rt_in_valid  (rt_valid[1][4]),
    .rt_in_sat    (rt_sat[1][4]),
    .rt_out_data  (rt_data[1][3]),
    .rt_out_valid (rt_valid[1][3]),
    .rt_out_sat   (rt_sat[1][3])
  );

  irc_tile u_tile_s2_l0 (
    .clk          (clk),
    .rst_n        (rst_array_n),
    .scan_en      (scan_en),
    .scan_in      (chain[2][1]),
    .scan_out     (chain[2][0]),
    .pos_stack    (2'd2),
    .pos_level    (2'd0),
    .bc_in_data   (bc_data[2][0]),
    .bc_in_valid  (bc_valid[2][0]),
    .bc_in_drain  (bc_drain[2][0]),
    .bc_out_data  (bc_data[2][1]),
    .bc_out_valid (bc_valid[2][1]),
    .bc_out_drain (bc_drain[2][1]),
    .rt_in_data   (rt_data[2][1]),
    .rt_in_valid  (rt_valid[2][1]),
    .rt_in_sat    (rt_sat[2][1]),
    .rt_out_data  (rt_data[2][0]),
    .rt_out_valid (rt_valid[2][0]),
    .rt_out_sat   (rt_sat[2][0])
  );

  irc_tile u_tile_s2_l1 (
    .clk          (clk),
    .rst_n        (rst_array_n),
    .scan_en      (scan_en),
    .scan_in      (chain[2][2]),
    .scan_out     (chain[2][1]),
    .pos_stack    (2'd2),
    .pos_level    (2'd1),
    .bc_in_data   (bc_data[2][1]),
    .bc_in_valid  (bc_valid[2][1]),
    .bc_in_drain  (bc_drain[2][1]),
    .bc_out_data  (bc_data[2][2]),
    .bc_out_valid (bc_valid[2][2]),
    .bc_out_drain (bc_drain[2][2]),
    .rt_in_data   (rt_data[2][2]),
    .rt_in_valid  (rt_valid[2][2]),
    .rt_in_sat    (rt_sat[2][2]),
    .rt_out_data  (rt_data[2][1]),
    .rt_out_valid (rt_valid[2][1]),
    .rt_out_sat   (rt_sat[2][1])
  );

  irc_tile u_tile_s2_l2 (
    .clk          (clk),
    .rst_n        (rst_array_n),
    .scan_en      (scan_en),
    .scan_in      (chain[2][3]),
    .scan_out     (chain[2][2]),
    .pos_stack    (2'd2),
    .pos_level    (2'd2),
    .bc_in_data   (bc_data[2][2]),
    .bc_in_valid  (bc_valid[2][2]),
    .bc_in_drain  (bc_drain[2][2]),
    .bc_out_data  (bc_data[2][3]),
    .bc_out_valid (bc_valid[2][3]),
    .bc_out_drain (bc_drain[2][3]),
    .rt_in_data   (rt_data[2][3]),
    .rt_in_valid  (rt_valid[2][3]),
    .rt_in_sat    (rt_sat[2][3]),
    .rt_out_data  (rt_data[2][2]),
    .rt_out_valid (rt_valid[2][2]),
    .rt_out_sat   (rt_sat[2][2])
  );

  irc_tile u_tile_s2_l3 (
    .clk          (clk),
    .rst_n        (rst_array_n),
    .scan_en      (scan_en),
    .scan_in      (chain[2][4]),
    .scan_out     (chain[2][3]),
    .pos_stack    (2'd2),
    .pos_level    (2'd3),
    .bc_in_data   (bc_data[2][3]),
    .bc_in_valid  (bc_valid[2][3]),
    .bc_in_drain  (bc_drain[2][3]),
    .bc_out_data  (bc_data[2][4]),
    .bc_out_valid (bc_valid[2][4]),
    .bc_out_drain (bc_drain[2][4]),
    .rt_in_data   (rt_data[2][4]),
    .rt_in_valid  (rt_valid[2][4]),
    .rt_in_sat    (rt_sat[2][4]),
    .rt_out_data  (rt_data[2][3]),
    .rt_out_valid (rt_valid[2][3]),
    .rt_out_sat   (rt_sat[2][3])
  );

  irc_tile u_tile_s3_l0 (
    .clk          (clk),
    .rst_n        (rst_array_n),
    .scan_en      (scan_en),
    .scan_in      (chain[3][1]),
    .scan_out     (chain[3][0]),
    .pos_stack    (2'd3),
    .pos_level    (2'd0),
    .bc_in_data   (bc_data[3][0]),
    .bc_in_valid  (bc_valid[3][0]),
    .bc_in_drain  (bc_drain[3][0]),
    .bc_out_data  (bc_data[3][1]),
    .bc_out_valid (bc_valid[3][1]),
    .bc_out_drain (bc_drain[3][1]),
    .rt_in_data   (rt_data[3][1]),
    .rt_in_valid  (rt_valid[3][1]),
    .rt_in_sat    (rt_sat[3][1]),
    .rt_out_data  (rt_data[3][0]),
    .rt_out_valid (rt_valid[3][0]),
    .rt_out_sat   (rt_sat[3][0])
  );

  irc_tile u_tile_s3_l1 (
    .clk          (clk),
    .rst_n        (rst_array_n),
    .scan_en      (scan_en),
    .scan_in      (chain[3][2]),
    .scan_out     (chain[3][1]),
    .pos_stack    (2'd3),
    .pos_level    (2'd1),
    .bc_in_data   (bc_data[3][1]),
    .bc_in_valid  (bc_valid[3][1]),
    .bc_in_drain  (bc_drain[3][1]),
    .bc_out_data  (bc_data[3][2]),
    .bc_out_valid (bc_valid[3][2]),
    .bc_out_drain (bc_drain[3][2]),
    .rt_in_data   (rt_data[3][2]),
    .rt_in_valid  (rt_valid[3][2]),
    .rt_in_sat    (rt_sat[3][2]),
    .rt_out_data  (rt_data[3][1]),
    .rt_out_valid (rt_valid[3][1]),
    .rt_out_sat   (rt_sat[3][1])
  );

  irc_tile u_tile_s3_l2 (
    .clk          (clk),
    .rst_n        (rst_array_n),
    .scan_en      (scan_en),
    .scan_in      (chain[3][3]),
    .scan_out     (chain[3][2]),
    .pos_stack    (2'd3),
    .pos_level    (2'd2),
    .bc_in_data   (bc_data[3][2]),
    .bc_in_valid  (bc_valid[3][2]),
    .bc_in_drain  (bc_drain[3][2]),
    .bc_out_data  (bc_data[3][3]),
    .bc_out_valid (bc_valid[3][3]),
    .bc_out_drain (bc_drain[3][3]),
    .rt_in_data   (rt_data[3][3]),
    .rt_in_valid  (rt_valid[3][3]),
    .rt_in_sat    (rt_sat[3][3]),
    .rt_out_data  (rt_data[3][2]),
    .rt_out_valid (rt_valid[3][2]),
    .rt_out_sat   (rt_sat[3][2])
  );

  irc_tile u_tile_s3_l3 (
    .clk          (clk),
    .rst_n        (rst_array_n),
    .scan_en      (scan_en),
    .scan_in      (chain[3][4]),
    .scan_out     (chain[3][3]),
    .pos_stack    (2'd3),
    .pos_level    (2'd3),
    .bc_in_data   (bc_data[3][3]),
    .bc_in_valid  (bc_valid[3][3]),
    .bc_in_drain  (bc_drain[3][3]),
    .bc_out_data  (bc_data[3][4]),
    .bc_out_valid (bc_valid[3][4]),
    .bc_out_drain (bc_drain[3][4]),
    .rt_in_data   (rt_data[3][4]),
    .rt_in_valid  (rt_valid[3][4]),
    .rt_in_sat    (rt_sat[3][4]),
    .rt_out_data  (rt_data[3][3]),
    .rt_out_valid (rt_valid[3][3]),
    .rt_out_sat   (rt_sat[3][3])
  );

  // Pivot unit and channel path
  irc_pivot u_pivot (
    .clk           (clk),
    .rst_n         (rst_strip_n),
    .pivot_strobe  (pivot_strobe),
    .pivot_value   (pivot_value),
    .row_write     (row_write),
    .row_index     (row_index),
    .row_value     (row_value),
    .snoop_valid   (snoop_valid[0]),
    .snoop_index   (snoop_index[0]),
    .snoop_data    (assembly[0]),
    .lane_load     (lane_load),
    .lane_step     (lane_step),
    .lane_rank     (lane_rank),
    .lane_second   (lane_second),
    .header_sample (header_sample),
    .flags_clear   (flags_clear),
    .reciprocal    (reciprocal),
    .scaled_valid  (scaled_valid),
    .scaled_beat   (scaled_beat),
    .pivot_flag    (pivot_flag),
    .sat_flag      (pivot_sat)
  );

  irc_channel u_channel (
    .clk          (clk),
    .product_on   (product_on),
    .product_time (product_time),
    .assembly     (assembly),
    .beat         (channel_beat)
  );

  // Weight output
  logic output_busy;

  irc_weight_out u_weight_out (
    .clk           (clk),
    .rst_n         (rst_strip_n),
    .rst_port_n    (rst_sync_n),
    .handoff       (handoff),
    .handoff_flags (handoff_flags),
    .handoff_set   (handoff_set),
    .late_sat      (late_sat),
    .ready         (output_ready),
    .drained       (drained),
    .return_data   (return_data),
    .return_valid  (return_valid),
    .drain_request (drain_request),
    .drain_row     (drain_row),
    .drain_sent    (drain_sent),
    .sinr_read     (sinr_read),
    .sinr_address  (sinr_address),
    .sinr_valid    (sinr_valid),
    .sinr_data     (rd_data),
    .set_release   (set_release),
    .wgt_tvalid    (wgt_tvalid),
    .wgt_tready    (wgt_tready),
    .wgt_tdata     (wgt_tdata),
    .wgt_tlast     (wgt_tlast),
    .evt_done      (evt_done),
    .evt_flags     (evt_flags),
    .busy          (output_busy)
  );

  // Status
  assign stat_busy = loader_busy || (|set_full) || sequencer_busy || output_busy;
  assign stat_sets = 2'(set_full[0]) + 2'(set_full[1]);

endmodule
