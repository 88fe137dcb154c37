// Register file in the clk domain, accessed once per crossing request

module irc_reg_file (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [23:0] wdata,
  output logic [31:0] read_data,

  output logic        ctrl_enable,
  output logic [23:0] diag_load,

  input  logic        stat_busy,
  input  logic [1:0]  stat_sets,
  input  logic        evt_done,
  input  logic [3:0]  evt_flags
);

  localparam logic [31:0] ID_VALUE = 32'h4952_4301;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_DIAG_LOAD = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_DONE_COUNT = 8'h04;
  localparam logic [7:0] ADDR_LAST_CYCLES = 8'h05;

  logic        sticky_pivot;
  logic        sticky_saturation;
  logic        sticky_framing;
  logic        sticky_channel_framing;
  logic [31:0] done_count;
  logic [31:0] last_cycles;
  logic [31:0] cycles_since;
  logic        write_strobe;
  logic        status_write;

  assign write_strobe = access && write;
  assign status_write = write_strobe && (addr == ADDR_STATUS);

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      diag_load <= '0;
    end else begin
      if (write_strobe && (addr == ADDR_CTRL)) begin
        ctrl_enable <= wdata[0];
      end
      if (write_strobe && (addr == ADDR_DIAG_LOAD)) begin
        diag_load <= wdata;
      end
    end
  end

  // Sticky status bits
  // A flag that arrives in the same cycle as a write of 1 stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky_pivot <= 1'b0;
      sticky_saturation <= 1'b0;
      sticky_framing <= 1'b0;
      sticky_channel_framing <= 1'b0;
    end else begin
      sticky_pivot <= (sticky_pivot && !(status_write && wdata[4]))
                      || (evt_done && evt_flags[0]);
      sticky_saturation <= (sticky_saturation && !(status_write && wdata[5]))
                           || (evt_done && evt_flags[1]);
      sticky_framing <= (sticky_framing && !(status_write && wdata[6]))
                        || (evt_done && (evt_flags[2] || evt_flags[3]));
      sticky_channel_framing <= (sticky_channel_framing && !(status_write && wdata[7]))
                                || (evt_done && evt_flags[3]);
    end
  end

  // Inversion counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= '0;
      last_cycles <= '0;
      cycles_since <= '0;
    end else if (evt_done) begin
      done_count <= done_count + 1'b1;
      last_cycles <= cycles_since;
      cycles_since <= 32'd1;
    end else begin
      cycles_since <= cycles_since + 1'b1;
    end
  end

  // Read multiplexer
  always_comb begin
    case (addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data = {31'd0, ctrl_enable};
      ADDR_DIAG_LOAD: read_data = {8'd0, diag_load};
      ADDR_STATUS: read_data = {24'd0, sticky_channel_framing, sticky_framing, sticky_saturation, sticky_pivot, 1'b0, stat_sets, stat_busy};
      ADDR_DONE_COUNT: read_data = done_count;
      ADDR_LAST_CYCLES: read_data = last_cycles;
      default: read_data = '0;
    endcase
  end

endmodule
