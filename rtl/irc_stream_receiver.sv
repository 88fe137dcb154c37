// AXI4-Stream receiver of one input stream of the loader.
// It counts the beats of each packet, tags every kept beat with its index,
// buffer set and early end, and sends it through a skid register to the
// writer. A packet claims its buffer set at its first beat and holds it until
// the sequencer releases the set. The extra beats after a late tlast are
// accepted and dropped here.

module irc_stream_receiver #(
  parameter int BEATS = 64,
  parameter int INDEX_WIDTH = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   tvalid,
  output logic                   tready,
  input  logic [191:0]           tdata,
  input  logic                   tlast,

  input  logic                   enable,
  input  logic [1:0]             set_release,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [191:0]           out_data,
  output logic [INDEX_WIDTH-1:0] out_index,
  output logic                   out_set,
  output logic                   out_early,

  output logic                   packet_start,
  output logic                   packet_set,
  output logic [1:0]             framing,
  output logic                   busy
);

  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(BEATS - 1);
  localparam int ENTRY_WIDTH = 192 + INDEX_WIDTH + 2;

  logic [INDEX_WIDTH-1:0] count;
  logic                   dropping;
  logic                   target_set;
  logic [1:0]             claimed;

  logic [INDEX_WIDTH-1:0] count_next;
  logic                   dropping_next;
  logic                   target_set_next;
  logic [1:0]             claimed_next;
  logic                   transfer;
  logic                   keep;
  logic                   last_of_matrix;
  logic                   first_next;
  logic                   hold_next;

  logic [ENTRY_WIDTH-1:0] entry_in;
  logic [ENTRY_WIDTH-1:0] entry_out;

  assign transfer = tvalid & tready;
  assign keep = transfer & !dropping;
  assign last_of_matrix = tlast || (count == LAST_INDEX);

  // Packet state
  always_comb begin
    count_next = count;
    dropping_next = dropping;
    target_set_next = target_set;
    claimed_next = claimed & ~set_release;

    if (transfer && dropping) begin
      dropping_next = !tlast;
    end

    if (keep) begin
      if (count == '0) begin
        claimed_next[target_set] = 1'b1;
      end
      if (last_of_matrix) begin
        count_next = '0;
        target_set_next = !target_set;
        dropping_next = !tlast;
      end else begin
        count_next = count + 1'b1;
      end
    end
  end

  // Ready for the next cycle
  // A packet's first beat waits while its set is still claimed by the packet
  // two before it, and while the stream is disabled.
  assign first_next = !dropping_next && (count_next == '0);
  assign hold_next = first_next && (claimed_next[target_set_next] || !enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      dropping <= 1'b0;
      target_set <= 1'b0;
      claimed <= '0;
      framing <= '0;
    end else begin
      count <= count_next;
      dropping <= dropping_next;
      target_set <= target_set_next;
      claimed <= claimed_next;
      if (keep && last_of_matrix) begin
        framing[target_set] <= !(tlast && (count == LAST_INDEX));
      end
    end
  end

  assign packet_start = keep && (count == '0);
  assign packet_set = target_set;

  // Skid register
  assign entry_in = {tlast && (count != LAST_INDEX), target_set, count, tdata};

  irc_axis_skid #(
    .WIDTH (ENTRY_WIDTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (tvalid && !dropping),
    .in_ready  (tready),
    .in_data   (entry_in),
    .hold_next (hold_next),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (entry_out)
  );

  assign out_data = entry_out[191:0];
  assign out_index = entry_out[192 +: INDEX_WIDTH];
  assign out_set = entry_out[192 + INDEX_WIDTH];
  assign out_early = entry_out[193 + INDEX_WIDTH];

  assign busy = (count != '0) || dropping || out_valid;

endmodule
