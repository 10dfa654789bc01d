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

  // Resolve the beat
  wire release_now = beat_sent ? release_on_beat : release_on_idle;
  wire ending = beat_sent & last_beat;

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

  // Let the own beat select last
  wire free = ~|holder;
  wire ready_on_beat = candidate_valid & (~active | last_beat);
  wire ready_on_idle = candidate_valid & ~active;
  wire ready = beat_sent ? ready_on_beat : ready_on_idle;
  wire activate = ready & free;
  reg  [3:0]  candidate_index;

  always @* begin
    candidate_index = 4'd0;
    for (k = 0; k < 16; k = k + 1)
      candidate_index = candidate_index | (candidate_input[k] ? k[3:0] : 4'd0);
  end

  always @(posedge clk) begin
    if (reset) begin
      remaining <= 8'd0;
      active_input <= 16'd0;
      released <= 1'b0;
      select_valid <= 1'b0;
      xb_sel <= 4'd0;
      pending_valid <= 1'b0;
    end else begin
      if (activate) begin
        remaining <= candidate_length;
        active_input <= candidate_input;
        released <= 1'b0;
        xb_sel <= candidate_index;
      end else begin
        if (beat_sent)
          remaining <= remaining_after_beat;
        active_input <= active_input & {16{~ending}};
        released <= released | release_now;
      end
      select_valid <= activate | (active & ~ending);
      pending_valid <= candidate_valid & ~activate;
    end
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
    if (reset) begin
      out_release <= 1'b0;
      in_release <= 16'd0;
    end else begin
      out_release <= release_now;
      in_release <= active_input & {16{release_now}};
    end
  end

  // Flag a beat on an idle output one cycle later, off the beat's path
  always @(posedge clk) begin
    if (reset)
      idle_beat <= 1'b0;
    else
      idle_beat <= beat_sent & ~active;
  end

  // Gate by a copy of the reset that sits beside the crossbar pins
  assign xb_sel_valid = select_valid & ~port_reset;

endmodule
