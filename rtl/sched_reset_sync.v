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

  // Assert at once, synchronize the release in two flip-flops, then hand it
  // to the core and to every port copy from the second one, so that all of
  // them release at the same edge. A copy taken from the first flip-flop
  // could resolve a metastable release one edge apart from the core's. Each
  // port copy gates one ready or valid output beside its pin, so that the
  // large reset tree stays out of the output budgets.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture <= 1'b0;
      stable <= 1'b0;
      released <= 1'b0;
      port_released <= {PORT_COPIES{1'b0}};
    end else begin
      capture <= 1'b1;
      stable <= capture;
      released <= stable;
      port_released <= {PORT_COPIES{stable}};
    end
  end

  assign reset = ~released;
  assign port_reset = ~port_released;

endmodule
