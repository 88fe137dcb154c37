// Unit bench of the reciprocal against model vectors.
module tb_irc_recip #(
  parameter int STAGES = 4
);

  localparam int DEPTH = 1 << 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [23:0] p = '0;
  logic out_valid;
  logic [23:0] r;
  logic out_pivot;

  irc_recip #(
    .STAGES(STAGES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .p(p),
    .out_valid(out_valid),
    .r(r),
    .out_pivot(out_pivot)
  );

  always #5 clk = ~clk;

  logic [51:0] vectors [DEPTH];
  logic [24:0] expected [$];
  logic [23:0] issued [$];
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
        logic [24:0] want;
        logic [23:0] operand;
        want = expected.pop_front();
        operand = issued.pop_front();
        checked++;
        if ({r, out_pivot} !== want) begin
          failed++;
          if (failed <= 10) begin
            $display("MISMATCH p=%h got r=%h pivot=%b want r=%h pivot=%b", operand, r, out_pivot, want[24:1], want[0]);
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
        p <= $urandom;
      end else begin
        in_valid <= 1'b1;
        p <= vectors[i][51:28];
        expected.push_back({vectors[i][27:4], vectors[i][0]});
        issued.push_back(vectors[i][51:28]);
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
      $fatal(1, "FAIL irc_recip: %0d of %0d vectors wrong", failed, count);
    end
    $display("PASS irc_recip: %0d vectors", checked);
    $finish;
  end

endmodule
