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
  reg [PORT_COPIES-1:0] port_stable;

  // Assert at once, release after two clock edges. Each port copy releases at
  // the same edge and gates one ready or valid output beside its pin, so that
  // the large reset tree stays out of the output budgets.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture <= 1'b0;
      stable <= 1'b0;
      port_stable <= {PORT_COPIES{1'b0}};
    end else begin
      capture <= 1'b1;
      stable <= capture;
      port_stable <= {PORT_COPIES{capture}};
    end
  end

  assign reset = ~stable;
  assign port_reset = ~port_stable;

endmodule
