// Unit bench of the loader's FP24 adder against model vectors.
module tb_irc_fp24_add #(
  parameter int STAGES = 3
);

  localparam int DEPTH = 1 << 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [23:0] a = '0;
  logic [23:0] b = '0;
  logic out_valid;
  logic [23:0] d;
  logic out_sat;

  irc_fp24_add dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .a(a),
    .b(b),
    .out_valid(out_valid),
    .d(d),
    .out_sat(out_sat)
  );

  always #5 clk = ~clk;

  logic [75:0] vectors [DEPTH];
  logic [24:0] expected [$];
  logic [75:0] issued [$];
  int count;
  int checked = 0;
  int failed = 0;
  int latency = 0;
  string path;

  // Output check
  always @(posedge clk) begin
    if (!rst_n && out_valid) begin
      $error("out_valid high in reset");
      failed++;
    end
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $error("result without an operation");
        failed++;
      end else begin
        logic [24:0] want;
        logic [75:0] vector;
        want = expected.pop_front();
        vector = issued.pop_front();
        checked++;
        if ({d, out_sat} !== want) begin
          failed++;
          if (failed <= 10) begin
            $display("MISMATCH a=%h b=%h got d=%h sat=%b want d=%h sat=%b",
                     vector[75:52], vector[51:28], d, out_sat, want[24:1], want[0]);
          end
        end
      end
    end
  end

  // Latency of the first operation, in edges, which must match the cell it replaces
  int cycle = 0;
  int first_in = -1;
  int first_out = -1;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && in_valid && first_in < 0) begin
      first_in = cycle;
    end
    if (rst_n && out_valid && first_out < 0) begin
      first_out = cycle;
      latency = first_out - first_in;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL: no +vectors= given");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "FAIL: no +count= given");
    end
    if (count <= 0) begin
      $fatal(1, "FAIL: no vectors to run");
    end
    $readmemh(path, vectors, 0, count - 1);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    for (int i = 0; i < count; ) begin
      @(posedge clk);
      if ($urandom_range(9) == 0) begin
        in_valid <= 1'b0;
        a <= $urandom;
        b <= $urandom;
      end else begin
        in_valid <= 1'b1;
        {a, b} <= vectors[i][75:28];
        expected.push_back({vectors[i][27:4], vectors[i][0]});
        issued.push_back(vectors[i]);
        i++;
      end
    end
    @(posedge clk);
    in_valid <= 1'b0;
    repeat (STAGES + 3) @(posedge clk);

    if (latency != STAGES) begin
      $display("latency %0d cycles, expected %0d", latency, STAGES);
      failed++;
    end
    if (checked != count) begin
      $display("checked %0d of %0d results", checked, count);
      failed++;
    end
    if (failed != 0) begin
      $fatal(1, "FAIL irc_fp24_add: %0d of %0d vectors wrong", failed, count);
    end
    $display("PASS irc_fp24_add: %0d vectors, latency %0d cycles", checked, latency);
    $finish;
  end

endmodule
