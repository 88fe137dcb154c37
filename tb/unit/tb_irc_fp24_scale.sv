// Unit bench of the pivot unit's scaling lane against model vectors.
module tb_irc_fp24_scale #(
  parameter int STAGES = 3
);

  localparam int DEPTH = 1 << 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [47:0] b = '0;
  logic [23:0] r = '0;
  logic out_valid;
  logic [47:0] d;
  logic out_sat;

  irc_fp24_scale #(
    .STAGES(STAGES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .b(b),
    .r(r),
    .out_valid(out_valid),
    .d(d),
    .out_sat(out_sat)
  );

  always #5 clk = ~clk;

  logic [123:0] vectors [DEPTH];
  logic [48:0] expected [$];
  logic [123:0] issued [$];
  int count;
  int checked = 0;
  int failed = 0;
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
        logic [48:0] want;
        logic [123:0] vector;
        want = expected.pop_front();
        vector = issued.pop_front();
        checked++;
        if ({d, out_sat} !== want) begin
          failed++;
          if (failed <= 10) begin
            $display("MISMATCH b=%h r=%h got d=%h sat=%b want d=%h sat=%b",
                     vector[123:76], vector[75:52], d, out_sat, want[48:1], want[0]);
          end
        end
      end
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
        b <= {$urandom, $urandom};
        r <= $urandom;
      end else begin
        in_valid <= 1'b1;
        {b, r} <= vectors[i][123:52];
        expected.push_back({vectors[i][51:4], vectors[i][0]});
        issued.push_back(vectors[i]);
        i++;
      end
    end
    @(posedge clk);
    in_valid <= 1'b0;
    repeat (STAGES + 3) @(posedge clk);

    if (checked != count) begin
      $display("checked %0d of %0d results", checked, count);
      failed++;
    end
    if (failed != 0) begin
      $fatal(1, "FAIL irc_fp24_scale STAGES=%0d: %0d of %0d vectors wrong", STAGES, failed, count);
    end
    $display("PASS irc_fp24_scale STAGES=%0d: %0d vectors", STAGES, checked);
    $finish;
  end

endmodule
