// Two-flop synchronizer

module sched_sync (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg capture;
  reg stable;

  always @(posedge clk) begin
    capture <= d;
    stable <= capture;
  end

  assign q = stable;

endmodule
