// Launch unit of one stack. It owns the read port of the stack's SRAM and the stack's
// broadcast register. It assembles load beats from three SRAM words, reads channel rows for
// the weight product and for the SINR, and drives the broadcast register with the
// sequencer's beats first, then load beats, then drain requests.
module irc_launch
  import irc_pkg::*;
#(
  parameter int STACK = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         array_valid,
  input  logic [191:0] array_data,

  input  logic         load_go,
  input  logic         load_set,
  output logic         load_done,

  input  logic         drain_request,
  input  logic [1:0]   drain_row,
  output logic         drain_sent,

  input  logic         sinr_read,
  input  logic [6:0]   sinr_address,
  output logic         sinr_valid,

  input  logic         product_on,
  input  logic [7:0]   product_time,
  input  logic         product_set,

  output logic         rd_en,
  output logic [6:0]   rd_addr,
  input  logic [63:0]  rd_data,

  output logic [191:0] assembly,

  output logic [191:0] bc_data,
  output logic         bc_valid,
  output logic         bc_drain,

  output logic         snoop_valid,
  output logic [3:0]   snoop_index
);

  localparam logic [1:0] KIND_LOAD = 2'd0;
  localparam logic [1:0] KIND_CHANNEL = 2'd1;
  localparam logic [1:0] KIND_SINR = 2'd2;

  // Channel rows for the weight product, each SRAM in its own slots
  logic [7:0] channel_slot;
  logic       channel_read;
  logic [6:0] channel_address;

  assign channel_slot = product_time + 8'(STACK) - 8'd5;
  assign channel_read = product_on && (product_time + 8'(STACK) >= 8'd5)
                        && (channel_slot < 8'd16) && (channel_slot[1:0] != 2'd3);
  assign channel_address = {product_set, 6'd48} + 7'(3 * int'(channel_slot[3:2]))
                           + 7'(channel_slot[1:0]);

  // Load reads, beat n for level 3 - n/4 and row n mod 4
  logic       loading;
  logic [4:0] read_beat;
  logic [1:0] read_word;
  logic       read_set;
  logic       load_read;
  logic [1:0] read_level;
  logic [1:0] read_row;
  logic [6:0] load_address;

  assign read_level = 2'd3 - read_beat[3:2];
  assign read_row = read_beat[1:0];
  assign load_read = loading && !read_beat[4] && !sinr_read && !channel_read;
  assign load_address = {read_set, 6'd0} + 7'(3 * (4 * int'(read_row) + int'(read_level)))
                        + 7'(read_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      read_beat <= '0;
      read_word <= '0;
      read_set <= 1'b0;
    end else if (load_go) begin
      loading <= 1'b1;
      read_beat <= '0;
      read_word <= '0;
      read_set <= load_set;
    end else if (load_read) begin
      if (read_word == 2'd2) begin
        read_word <= '0;
        read_beat <= read_beat + 5'd1;
      end else begin
        read_word <= read_word + 2'd1;
      end
    end
  end

  // Read port
  always_comb begin
    rd_en = 1'b1;
    rd_addr = load_address;
    if (channel_read) begin
      rd_addr = channel_address;
    end else if (sinr_read) begin
      rd_addr = sinr_address;
    end else if (!load_read) begin
      rd_en = 1'b0;
    end
  end

  // Read data arrives two cycles after the read
  logic [1:0]      tag_valid;
  logic [1:0][1:0] tag_kind;
  logic [1:0][1:0] tag_word;
  logic [1:0]      read_kind;
  logic [1:0]      read_index;

  always_comb begin
    read_kind = KIND_LOAD;
    read_index = read_word;
    if (channel_read) begin
      read_kind = KIND_CHANNEL;
      read_index = channel_slot[1:0];
    end else if (sinr_read) begin
      read_kind = KIND_SINR;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[0], rd_en};
    end
  end

  always_ff @(posedge clk) begin
    tag_kind <= {tag_kind[0], read_kind};
    tag_word <= {tag_word[0], read_index};
  end

  assign sinr_valid = tag_valid[1] && (tag_kind[1] == KIND_SINR);

  // Beat assembly
  logic arrive;
  logic complete;

  assign arrive = tag_valid[1] && (tag_kind[1] != KIND_SINR);

  // Each word has its own constant part-select, because a part-select written at a
  // variable position was read differently by two of our tools.
  always_ff @(posedge clk) begin
    for (int word = 0; word < 3; word++) begin
      if (arrive && (tag_word[1] == 2'(word))) begin
        assembly[64 * word +: 64] <= rd_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else begin
      complete <= arrive && (tag_kind[1] == KIND_LOAD) && (tag_word[1] == 2'd2);
    end
  end

  // Load beats sent
  logic [4:0] sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
      load_done <= 1'b0;
    end else if (load_go) begin
      sent <= '0;
      load_done <= 1'b0;
    end else if (complete) begin
      sent <= sent + 5'd1;
      if (sent == 5'd15) begin
        load_done <= 1'b1;
      end
    end
  end

  assign snoop_valid = complete;
  assign snoop_index = sent[3:0];

  // Broadcast register
  always_ff @(posedge clk) begin
    if (array_valid) begin
      bc_data <= array_data;
    end else if (complete) begin
      bc_data <= assembly;
    end else if (drain_request) begin
      bc_data <= {190'h0, drain_row};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_drain <= 1'b0;
    end else begin
      bc_valid <= array_valid || complete;
      bc_drain <= !array_valid && !complete && drain_request;
    end
  end

  assign drain_sent = !array_valid && !complete && drain_request;

endmodule
