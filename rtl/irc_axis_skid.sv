// AXI4-Stream skid register with a registered ready.
// We keep two entries, the head that the consumer sees and one spare, so the
// ready that the source sees can come straight from a flop, decided a cycle
// ahead from whether the spare will be free. The owner can also hold ready low
// for the next cycle (hold_next), for example at a packet boundary.

module irc_axis_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             hold_next,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready_q;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;
  logic             spare_valid_next;

  // Ready is cleared by the synchronized reset without waiting for a clock
  // edge, so no transfer completes from the cycle the domain enters reset.
  assign in_ready = ready_q & rst_n;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // Occupancy
  always_comb begin
    spare_valid_next = spare_valid;
    if (pop) begin
      spare_valid_next = 1'b0;
    end else if (push && out_valid) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      ready_q <= !spare_valid_next && !hold_next;
      spare_valid <= spare_valid_next;
      if (pop) begin
        out_valid <= spare_valid || push;
      end else if (push) begin
        out_valid <= 1'b1;
      end
    end
  end

  // Data
  // Both registers take in_data whenever they are free, since neither is read until its valid is
  // set. Their enables then come from flops, and in_valid, which arrives late from the port,
  // reaches only the three control flops and not every data bit.
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= in_data;
    end
    if (pop) begin
      out_data <= spare_valid ? spare_data : in_data;
    end else if (!out_valid) begin
      out_data <= in_data;
    end
  end

endmodule
