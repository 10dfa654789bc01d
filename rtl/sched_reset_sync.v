// Reset synchronizer

module sched_reset_sync #(
  parameter PORT_COPIES = 1
) (
  input  wire                   clk,
  input  wire                   reset_n,
  output wire                   reset,
  output wire [PORT_COPIES-1:0] port_reset
);

  reg                   capture;
  reg                   stable;
  reg                   released;
  reg [PORT_COPIES-1:0] port_released;

  // Assert the port copies at once, and synchronize the release in two
  // flip-flops. Each port copy gates one ready or valid output beside its
  // pin, so that the large reset tree stays out of the output budgets, and
  // each copy is taken from the second flip-flop, so that all of them release
  // at the same edge. A copy taken from the first flip-flop could resolve a
  // metastable release one edge apart from the core's.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture <= 1'b0;
      stable <= 1'b0;
      port_released <= {PORT_COPIES{1'b0}};
    end else begin
      capture <= 1'b1;
      stable <= capture;
      port_released <= {PORT_COPIES{stable}};
    end
  end

  // The domain's logic takes its reset from this flip-flop alone, which has
  // no asynchronous clear: it samples the second flip-flop at each edge, so
  // that the reset reaches the logic only just after an edge. An assertion
  // between two edges then cannot reach some bits of a register, or some
  // clock gates, before an edge and others after it. This flop is the one
  // place where the asynchronous assertion is decided, at the first edge
  // after it or, where it resolves late, at the second.
  always @(posedge clk) begin
    released <= stable;
  end

  assign reset = ~released;
  assign port_reset = ~port_released;

endmodule
