// Reset synchronizer

module sched_reset_sync (
  input  wire clk,
  input  wire reset_n,
  output wire reset,
  output wire port_reset
);

  reg capture;
  reg stable;
  reg port_stable;

  // Assert at once, release after two clock edges. The port copy releases at
  // the same edge and gates the ready and valid outputs, so that the large
  // reset tree stays out of the output budgets.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture <= 1'b0;
      stable <= 1'b0;
      port_stable <= 1'b0;
    end else begin
      capture <= 1'b1;
      stable <= capture;
      port_stable <= capture;
    end
  end

  assign reset = ~stable;
  assign port_reset = ~port_stable;

endmodule
