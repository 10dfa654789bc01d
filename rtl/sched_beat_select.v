// Crossbar beat select

// The select is mapped as a module of its own and flattened only after ABC,
// so that ABC cannot fold the late beat into the logic in front of it.
(* keep_hierarchy *)
module sched_beat_select #(
  parameter WIDTH = 1
) (
  input  wire             beat_sent,
  input  wire [WIDTH-1:0] on_beat,
  input  wire [WIDTH-1:0] on_idle,
  output wire [WIDTH-1:0] selected
);

  assign selected = beat_sent ? on_beat : on_idle;

endmodule
