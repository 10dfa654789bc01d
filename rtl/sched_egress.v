// Egress tracker

module sched_egress #(
  parameter PORT = 0
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         beat_sent,
  input  wire [7:0]   release_distance,
  input  wire [15:0]  issue_valid,
  input  wire [63:0]  issue_out,
  input  wire [127:0] issue_length,
  input  wire [255:0] active_inputs,
  input  wire         port_reset,
  output reg  [3:0]   xb_sel,
  output wire         xb_sel_valid,
  output reg          out_release,
  output reg  [15:0]  in_release,
  output wire [15:0]  active_input_out,
  output reg          idle_beat,
  output wire         granted
);

  localparam [3:0] PORT_INDEX = PORT[3:0];

  genvar i;
  integer k;

  // Active match, the remaining count is zero without one
  reg [7:0]  remaining;
  reg [15:0] active_input;
  reg        released;
  reg        select_valid;

  // Pending match
  reg        pending_valid;
  reg [15:0] pending_input;
  reg [7:0]  pending_length;

  // Select the issuing ingress port and its length
  wire [15:0]  incoming;
  wire [127:0] incoming_masked;
  reg  [7:0]   incoming_length;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_incoming
      assign incoming[i] = issue_valid[i] & (issue_out[4*i+3:4*i] == PORT_INDEX);
      assign incoming_masked[8*i+7:8*i] = issue_length[8*i+7:8*i] & {8{incoming[i]}};
    end
  endgenerate

  always @* begin
    incoming_length = 8'd0;
    for (k = 0; k < 16; k = k + 1)
      incoming_length = incoming_length | incoming_masked[8*k+:8];
  end

  wire incoming_valid = |incoming;

  assign granted = incoming_valid;

  // Compare ahead of the beat. The beat arrives late in the cycle, so every
  // compare below uses registers only and the beat merely selects a result.
  wire       active = |remaining;
  wire       last_beat = (remaining == 8'd1);
  wire [8:0] distance_after_beat = {1'b0, release_distance} + 9'd1;
  wire       release_on_beat = active & ~released & ({1'b0, remaining} <= distance_after_beat);
  wire       release_on_idle = active & ~released & (remaining <= release_distance);
  wire [7:0] remaining_after_beat = remaining - {7'd0, active};

  assign active_input_out = active_input;

  // Activate the stored or the arriving pending match
  wire        candidate_valid = pending_valid | incoming_valid;
  wire [15:0] candidate_input = pending_valid ? pending_input : incoming;
  wire [7:0]  candidate_length = pending_valid ? pending_length : incoming_length;

  // Find the other egress ports that still select the candidate's input.
  // Their registered matches alone decide, so no other port's beat reaches
  // this activation, and an input moves on one cycle after its last beat.
  // The own port is left out because its last beat is already in ready.
  wire [15:0] holder;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_holder
      if (i == PORT) begin : g_own
        assign holder[i] = 1'b0;
      end
      else begin : g_other
        assign holder[i] = |(candidate_input & active_inputs[16*i+15:16*i]);
      end
    end
  endgenerate

  // Activate with and without a beat
  wire free = ~|holder;
  wire activate_on_beat = candidate_valid & (~active | last_beat) & free;
  wire activate_on_idle = candidate_valid & ~active & free;
  reg  [3:0]  candidate_index;

  always @* begin
    candidate_index = 4'd0;
    for (k = 0; k < 16; k = k + 1)
      candidate_index = candidate_index | (candidate_input[k] ? k[3:0] : 4'd0);
  end

  // Compute the next state for a beat and for an idle cycle
  wire [7:0]  remaining_on_beat = activate_on_beat ? candidate_length : remaining_after_beat;
  wire [7:0]  remaining_on_idle = activate_on_idle ? candidate_length : remaining;
  wire [15:0] active_input_on_beat = activate_on_beat ? candidate_input : active_input & {16{~last_beat}};
  wire [15:0] active_input_on_idle = activate_on_idle ? candidate_input : active_input;
  wire        released_on_beat = ~activate_on_beat & (released | release_on_beat);
  wire        released_on_idle = ~activate_on_idle & (released | release_on_idle);
  wire [3:0]  xb_sel_on_beat = activate_on_beat ? candidate_index : xb_sel;
  wire [3:0]  xb_sel_on_idle = activate_on_idle ? candidate_index : xb_sel;
  wire        select_valid_on_beat = activate_on_beat | (active & ~last_beat);
  wire        select_valid_on_idle = activate_on_idle | active;
  wire        pending_valid_on_beat = candidate_valid & ~activate_on_beat;
  wire        pending_valid_on_idle = candidate_valid & ~activate_on_idle;
  wire [15:0] in_release_on_beat = active_input & {16{release_on_beat}};
  wire [15:0] in_release_on_idle = active_input & {16{release_on_idle}};

  // Select with the beat last
  // The reset clears both results ahead of the select, so that no gate
  // follows the beat on its way to the registers.
  wire [7:0]  remaining_next;
  wire [15:0] active_input_next;
  wire        released_next;
  wire [3:0]  xb_sel_next;
  wire        select_valid_next;
  wire        pending_valid_next;
  wire        out_release_next;
  wire [15:0] in_release_next;
  wire        idle_beat_next;

  sched_beat_select #(
    .WIDTH(49)
  ) u_beat_select (
    .beat_sent(beat_sent),
    .on_beat({49{~reset}} & {remaining_on_beat, active_input_on_beat, released_on_beat, xb_sel_on_beat,
                             select_valid_on_beat, pending_valid_on_beat, release_on_beat, in_release_on_beat, ~active}),
    .on_idle({49{~reset}} & {remaining_on_idle, active_input_on_idle, released_on_idle, xb_sel_on_idle,
                             select_valid_on_idle, pending_valid_on_idle, release_on_idle, in_release_on_idle, 1'b0}),
    .selected({remaining_next, active_input_next, released_next, xb_sel_next, select_valid_next,
               pending_valid_next, out_release_next, in_release_next, idle_beat_next})
  );

  always @(posedge clk) begin
    remaining <= remaining_next;
    active_input <= active_input_next;
    released <= released_next;
    xb_sel <= xb_sel_next;
    select_valid <= select_valid_next;
    pending_valid <= pending_valid_next;
  end

  always @(posedge clk) begin
    if (incoming_valid) begin
      pending_input <= incoming;
      pending_length <= incoming_length;
    end
  end

  // Register the release for the matcher
  // The matcher sees it one cycle later, so the beat ends at these 17
  // registers beside the tracker instead of crossing to the busy flags.
  always @(posedge clk) begin
    out_release <= out_release_next;
    in_release <= in_release_next;
  end

  // Flag a beat on an idle output one cycle later, off the beat's path
  always @(posedge clk) begin
    idle_beat <= idle_beat_next;
  end

  // Gate by a copy of the reset that sits beside the crossbar pins
  assign xb_sel_valid = select_valid & ~port_reset;

endmodule
