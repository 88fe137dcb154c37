// Register port with its clk_reg front end, request crossing and register file.
// A request crosses as a four-phase handshake on one synchronized bit each
// way. Address, data and the write bit are held by the front end and used in
// the clk domain only in the cycle the synchronized request is first seen.

module irc_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        ctrl_enable,
  output logic [23:0] diag_load,

  input  logic        stat_busy,
  input  logic [1:0]  stat_sets,
  input  logic        evt_done,
  input  logic [3:0]  evt_flags
);

  logic        cross_req;
  logic        cross_write;
  logic [7:0]  cross_addr;
  logic [23:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        access;
  logic [31:0] read_data;

  irc_reg_frontend u_frontend (
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .cross_req   (cross_req),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata)
  );

  irc_reg_crossing u_crossing (
    .clk         (clk),
    .rst_n       (rst_n),
    .cross_req   (cross_req),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata),
    .access      (access),
    .write       (cross_write),
    .read_data   (read_data)
  );

  irc_reg_file u_file (
    .clk         (clk),
    .rst_n       (rst_n),
    .access      (access),
    .write       (cross_write),
    .addr        (cross_addr),
    .wdata       (cross_wdata),
    .read_data   (read_data),
    .ctrl_enable (ctrl_enable),
    .diag_load   (diag_load),
    .stat_busy   (stat_busy),
    .stat_sets   (stat_sets),
    .evt_done    (evt_done),
    .evt_flags   (evt_flags)
  );

endmodule
