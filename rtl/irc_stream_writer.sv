// Buffer writer of one input stream of the loader.
// Each beat is written as three 64-bit words on three consecutive cycles into
// the SRAM that its index selects, bits 63:0 first to the lowest row. After a
// beat tagged as an early end we write zero beats up to the last index. On the
// covariance stream a beat that holds a diagonal element first sends its real
// part through an adder with the set's loading, and its words are written
// once the sum has come back.

module irc_stream_writer #(
  parameter int BEATS = 64,
  parameter int INDEX_WIDTH = 6,
  parameter bit COVARIANCE = 1'b1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [191:0]           in_data,
  input  logic [INDEX_WIDTH-1:0] in_index,
  input  logic                   in_set,
  input  logic                   in_early,

  input  logic [1:0][23:0]       diag_load,

  output logic                   start_request,
  input  logic                   start_grant,
  output logic [1:0]             sram,
  output logic                   sram_busy,

  output logic                   word_valid,
  output logic [6:0]             word_addr,
  output logic [63:0]            word_data,

  output logic                   done,
  output logic                   done_set,
  output logic [1:0]             saturation,
  output logic                   busy
);

  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(BEATS - 1);

  logic [1:0]             word;
  logic                   filling;
  logic [INDEX_WIDTH-1:0] fill_index;
  logic                   fill_set;
  logic                   sum_pending;
  logic                   sum_ready;
  logic [23:0]            sum;

  logic                   beat_valid;
  logic [INDEX_WIDTH-1:0] beat_index;
  logic                   beat_set;
  logic [191:0]           beat_data;
  logic [191:0]           beat_loaded;
  logic                   diagonal;
  logic [1:0]             diagonal_element;
  logic [23:0]            diagonal_real;
  logic                   launch;
  logic                   sum_valid;
  logic [23:0]            sum_result;
  logic                   sum_saturated;
  logic                   finish;
  logic [5:0]             row_offset;

  // Current beat
  assign beat_valid = filling || in_valid;
  assign beat_index = filling ? fill_index : in_index;
  assign beat_set = filling ? fill_set : in_set;
  assign beat_data = filling ? '0 : in_data;

  // Diagonal beats
  // Covariance beat b holds row b/4, columns 4(b mod 4) to 4(b mod 4)+3, so
  // it holds a diagonal element when b mod 4 equals b/16.
  if (COVARIANCE) begin : g_diagonal
    assign diagonal = (beat_index[1:0] == beat_index[5:4]);
    assign diagonal_element = beat_index[3:2];
  end else begin : g_no_diagonal
    assign diagonal = 1'b0;
    assign diagonal_element = '0;
  end

  assign diagonal_real = beat_data[48 * diagonal_element + 24 +: 24];

  // Loading pipeline
  assign launch = (word == 2'd0) && beat_valid && diagonal && !sum_pending && !sum_ready;

  if (COVARIANCE) begin : g_loading
    irc_fp24_add u_loading (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (launch),
      .a         (diagonal_real),
      .b         (diag_load[beat_set]),
      .out_valid (sum_valid),
      .d         (sum_result),
      .out_sat   (sum_saturated)
    );
  end else begin : g_no_loading
    assign sum_valid = 1'b0;
    assign sum_result = '0;
    assign sum_saturated = 1'b0;
  end

  // The loaded element is placed by a constant part-select for each element, because
  // a part-select write at a variable position was read differently by two of our tools.
  always_comb begin
    beat_loaded = beat_data;
    for (int element = 0; element < 4; element++) begin
      if (diagonal && (diagonal_element == 2'(element))) begin
        beat_loaded[48 * element + 24 +: 24] = sum;
      end
    end
  end

  // Word sequence
  assign start_request = (word == 2'd0) && beat_valid && (!diagonal || sum_ready);
  assign finish = (word == 2'd2);
  assign in_ready = finish && !filling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= 2'd0;
      filling <= 1'b0;
      sum_pending <= 1'b0;
      sum_ready <= 1'b0;
      saturation <= '0;
    end else begin
      if (launch) begin
        sum_pending <= 1'b1;
      end
      if (sum_valid) begin
        sum_pending <= 1'b0;
        sum_ready <= 1'b1;
        if (beat_index == '0) begin
          saturation[beat_set] <= sum_saturated;
        end else if (sum_saturated) begin
          saturation[beat_set] <= 1'b1;
        end
      end

      if (start_request && start_grant) begin
        word <= 2'd1;
      end else if (word == 2'd1) begin
        word <= 2'd2;
      end else if (finish) begin
        word <= 2'd0;
        sum_ready <= 1'b0;
        if (filling) begin
          filling <= (fill_index != LAST_INDEX);
        end else if (in_early) begin
          filling <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      sum <= sum_result;
    end
    if (finish) begin
      fill_index <= beat_index + 1'b1;
      fill_set <= beat_set;
    end
  end

  // Word out
  if (COVARIANCE) begin : g_covariance_rows
    assign sram = beat_index[5:4];
    assign row_offset = 6'(3 * beat_index[3:0]);
  end else begin : g_channel_rows
    assign sram = beat_index[3:2];
    assign row_offset = 6'(48 + 3 * beat_index[1:0]);
  end

  assign sram_busy = (word != 2'd0);
  assign word_valid = (start_request && start_grant) || (word != 2'd0);
  assign word_addr = {beat_set, row_offset} + {5'd0, word};
  always_comb begin
    case (word)
      2'd1: word_data = beat_loaded[127:64];
      2'd2: word_data = beat_loaded[191:128];
      default: word_data = beat_loaded[63:0];
    endcase
  end

  assign done = finish && (beat_index == LAST_INDEX);
  assign done_set = beat_set;

  assign busy = (word != 2'd0) || filling || sum_pending || sum_ready;

endmodule
