// Request, grant and accept matcher

module sched_matcher #(
  parameter ITERATIONS = 2
) (
  input  wire         clk,
  input  wire         reset,
  input  wire [255:0] want,
  input  wire [15:0]  out_release,
  input  wire [15:0]  in_release,
  input  wire [15:0]  cancel,
  input  wire [63:0]  cancel_out,
  input  wire [9:0]   wait_limit,
  output reg  [15:0]  commit_valid,
  output reg  [63:0]  commit_out
);

  localparam LAST = ITERATIONS - 1;

  // Committed state
  reg  [15:0]        in_busy;
  reg  [15:0]        out_busy;
  wire [15:0]        in_busy_next;
  wire [15:0]        out_busy_next;
  reg  [16*LAST-1:0] in_history;
  reg  [16*LAST-1:0] out_history;
  wire [16*LAST-1:0] in_history_next;
  wire [16*LAST-1:0] out_history_next;
  reg  [15:0]        in_recent;
  reg  [15:0]        out_recent;
  reg  [15:0]        in_blocked;
  reg  [15:0]        out_blocked;
  wire [15:0]        out_cancel;

  // Round-robin pointers, four bits per port
  reg  [63:0] grant_pointer;
  reg  [63:0] accept_pointer;

  // Reservation
  wire       reserve_valid;
  wire [3:0] reserve_in;
  wire [3:0] reserve_out;
  wire [15:0] in_reserved;
  wire [15:0] out_reserved;

  // Stage registers, slice k-1 for stage k
  wire [255:0]              request_now;
  wire [256*ITERATIONS-1:0] stage_request;
  wire [16*ITERATIONS-1:0]  stage_in_matched;
  wire [16*ITERATIONS-1:0]  stage_out_matched;
  wire [64*ITERATIONS-1:0]  stage_match_out;
  wire [16*LAST-1:0]        stage_first;

  // Iteration results, slice k-1 after iteration k
  wire [16*LAST-1:0]        result_in_matched;
  wire [16*LAST-1:0]        result_out_matched;
  wire [64*ITERATIONS-1:0]  result_match_out;
  wire [16*LAST-1:0]        result_first;
  wire [255:0]              last_accept;

  // Commit check
  wire [15:0]  held_matched;
  wire [63:0]  held_out;
  wire [15:0]  held_first;
  wire [63:0]  commit_index;
  wire [15:0]  in_commit;
  wire [255:0] match_pair;
  wire [15:0]  out_commit;
  wire [15:0]  first_commit;
  wire [255:0] first_pair;
  wire [63:0]  first_in;

  integer m;
  integer p;

  genvar i;
  genvar o;
  genvar k;

  // Merge the commit history
  // The history keeps the commits of the last N-1 edges. The blocked flags
  // add the busy state and this edge's commits, so a port is blocked for N
  // edges after a commit and the commit check starts at registers.
  always @* begin
    in_recent = 16'd0;
    out_recent = 16'd0;
    for (m = 0; m < LAST; m = m + 1) begin
      in_recent = in_recent | in_history[16*m +: 16];
      out_recent = out_recent | out_history[16*m +: 16];
    end
  end

  // Decode the reservation
  generate
    for (i = 0; i < 16; i = i + 1) begin : reserved
      localparam [3:0] PORT = i;
      assign in_reserved[i] = reserve_valid & (reserve_in == PORT);
      assign out_reserved[i] = reserve_valid & (reserve_out == PORT);
    end
  endgenerate

  // Form the request matrix
  // Everything but the want is decoded from registers, so the want only
  // passes one AND gate before the stage 1 register.
  generate
    for (i = 0; i < 16; i = i + 1) begin : request_row
      for (o = 0; o < 16; o = o + 1) begin : request_pair
        wire allowed;
        assign allowed = ~in_busy[i] & ~out_busy[o] & ~(in_reserved[i] ^ out_reserved[o]);
        assign request_now[16*i + o] = want[16*i + o] & allowed;
      end
    end
  endgenerate

  generate
    for (k = 1; k <= ITERATIONS; k = k + 1) begin : iteration
      wire [255:0] open_request;
      wire [255:0] grant;
      wire [255:0] accept;
      wire [63:0]  accept_index;
      wire [15:0]  accept_any;

      // Register the stage
      if (k == 1) begin : entry
        reg [255:0] request;

        always @(posedge clk) begin
          if (reset) begin
            request <= 256'd0;
          end
          else begin
            request <= request_now;
          end
        end

        assign stage_request[255:0] = request;
        assign stage_in_matched[15:0] = 16'd0;
        assign stage_out_matched[15:0] = 16'd0;
        assign stage_match_out[63:0] = 64'd0;
      end
      else begin : carry
        reg [255:0] request;
        reg [15:0]  in_matched;
        reg [15:0]  out_matched;
        reg [63:0]  match_out;
        reg [15:0]  first;

        always @(posedge clk) begin
          if (reset) begin
            request <= 256'd0;
            in_matched <= 16'd0;
            out_matched <= 16'd0;
            match_out <= 64'd0;
            first <= 16'd0;
          end
          else begin
            request <= stage_request[256*(k-2) +: 256];
            in_matched <= result_in_matched[16*(k-2) +: 16];
            out_matched <= result_out_matched[16*(k-2) +: 16];
            match_out <= result_match_out[64*(k-2) +: 64];
            first <= result_first[16*(k-2) +: 16];
          end
        end

        assign stage_request[256*(k-1) +: 256] = request;
        assign stage_in_matched[16*(k-1) +: 16] = in_matched;
        assign stage_out_matched[16*(k-1) +: 16] = out_matched;
        assign stage_match_out[64*(k-1) +: 64] = match_out;
        assign stage_first[16*(k-2) +: 16] = first;
      end

      // Drop requests of ports matched by earlier iterations
      for (i = 0; i < 16; i = i + 1) begin : mask_row
        for (o = 0; o < 16; o = o + 1) begin : mask_pair
          assign open_request[16*i + o] = stage_request[256*(k-1) + 16*i + o]
                                        & ~stage_in_matched[16*(k-1) + i]
                                        & ~stage_out_matched[16*(k-1) + o];
        end
      end

      // Grant per egress port
      for (o = 0; o < 16; o = o + 1) begin : grant_port
        wire [15:0] requesters;
        wire [3:0]  unused_index;
        wire        unused_any;

        for (i = 0; i < 16; i = i + 1) begin : gather
          assign requesters[i] = open_request[16*i + o];
        end

        sched_rr_arbiter u_grant (
          .request     (requesters),
          .pointer     (grant_pointer[4*o +: 4]),
          .grant       (grant[16*o +: 16]),
          .grant_index (unused_index),
          .grant_any   (unused_any)
        );
      end

      // Accept per ingress port
      for (i = 0; i < 16; i = i + 1) begin : accept_port
        wire [15:0] offers;

        for (o = 0; o < 16; o = o + 1) begin : gather
          assign offers[o] = grant[16*o + i];
        end

        sched_rr_arbiter u_accept (
          .request     (offers),
          .pointer     (accept_pointer[4*i +: 4]),
          .grant       (accept[16*i +: 16]),
          .grant_index (accept_index[4*i +: 4]),
          .grant_any   (accept_any[i])
        );

        assign result_match_out[64*(k-1) + 4*i +: 4] = stage_in_matched[16*(k-1) + i] ? stage_match_out[64*(k-1) + 4*i +: 4] : accept_index[4*i +: 4];
      end

      // Mark iteration 1 accepts
      if (k == 1) begin : first_flags
        assign result_first[15:0] = accept_any;
      end
      else if (k < ITERATIONS) begin : carry_flags
        assign result_first[16*(k-1) +: 16] = stage_first[16*(k-2) +: 16];
      end

      // Update the matched masks
      if (k < ITERATIONS) begin : matched_mask
        assign result_in_matched[16*(k-1) +: 16] = stage_in_matched[16*(k-1) +: 16] | accept_any;

        for (o = 0; o < 16; o = o + 1) begin : taken_port
          wire [15:0] takers;

          for (i = 0; i < 16; i = i + 1) begin : gather
            assign takers[i] = accept[16*i + o];
          end

          assign result_out_matched[16*(k-1) + o] = stage_out_matched[16*(k-1) + o] | (|takers);
        end
      end
      else begin : last
        wire [15:0] unused_accept_any;

        assign last_accept = accept;
        assign unused_accept_any = accept_any;
      end
    end
  endgenerate

  // Check the round's matches against the committed state
  assign held_matched = stage_in_matched[16*LAST +: 16];
  assign held_out = stage_match_out[64*LAST +: 64];
  assign held_first = stage_first[16*(LAST-1) +: 16];
  assign commit_index = result_match_out[64*LAST +: 64];

  generate
    for (i = 0; i < 16; i = i + 1) begin : check
      wire [15:0] held_pair;
      wire [15:0] pair;

      assign held_pair = {15'd0, held_matched[i]} << held_out[4*i +: 4];
      assign pair = held_pair | last_accept[16*i +: 16];
      assign in_commit[i] = ~in_blocked[i] & (|(pair & ~out_blocked));
      assign match_pair[16*i +: 16] = pair;

      // Pointers move only for iteration 1 accepts, which are all held in
      // the last stage register, so this path starts at registers.
      assign first_commit[i] = held_first[i] & ~in_blocked[i] & ~(|(held_pair & out_blocked));

      for (o = 0; o < 16; o = o + 1) begin : first_port
        assign first_pair[16*o + i] = first_commit[i] & held_pair[o];
      end
    end

    for (o = 0; o < 16; o = o + 1) begin : column
      wire [15:0] open_matches;
      wire [15:0] first_committers;

      for (i = 0; i < 16; i = i + 1) begin : gather
        assign open_matches[i] = match_pair[16*i + o] & ~in_blocked[i];
      end

      // Check the output side from its own column
      // Each match row is one-hot, so the egress port commits when it is not
      // blocked and the ingress port matched to it is not blocked. This
      // avoids waiting for every input's own commit decision.
      assign out_commit[o] = ~out_blocked[o] & (|open_matches);
      assign first_committers = first_pair[16*o +: 16];

      // Encode the input of an iteration 1 commit
      assign first_in[4*o + 0] = |(first_committers & 16'haaaa);
      assign first_in[4*o + 1] = |(first_committers & 16'hcccc);
      assign first_in[4*o + 2] = |(first_committers & 16'hf0f0);
      assign first_in[4*o + 3] = |(first_committers & 16'hff00);
    end

    // Decode cancelled egress ports
    for (o = 0; o < 16; o = o + 1) begin : cancel_port
      localparam [3:0] PORT = o;
      wire [15:0] cancellers;

      for (i = 0; i < 16; i = i + 1) begin : gather
        assign cancellers[i] = cancel[i] & (cancel_out[4*i +: 4] == PORT);
      end

      assign out_cancel[o] = |cancellers;
    end
  endgenerate

  // Set busy flags at commits and clear them at releases
  // A commit needs a port that is not busy and a release needs one that is,
  // so both never meet on one bit. Should they, the commit wins, because
  // dropping a busy bit would let a later round book the port twice.
  assign in_busy_next = in_commit | (in_busy & ~in_release & ~cancel);
  assign out_busy_next = out_commit | (out_busy & ~out_release & ~out_cancel);

  // Shift the commit history
  generate
    if (LAST == 1) begin : short_history
      assign in_history_next = in_commit;
      assign out_history_next = out_commit;
    end
    else begin : long_history
      assign in_history_next = {in_history[16*(LAST-1)-1:0], in_commit};
      assign out_history_next = {out_history[16*(LAST-1)-1:0], out_commit};
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      in_busy <= 16'd0;
      out_busy <= 16'd0;
      in_history <= {16*LAST{1'b0}};
      out_history <= {16*LAST{1'b0}};
      in_blocked <= 16'd0;
      out_blocked <= 16'd0;
    end
    else begin
      in_busy <= in_busy_next;
      out_busy <= out_busy_next;
      in_history <= in_history_next;
      out_history <= out_history_next;
      in_blocked <= in_busy_next | in_recent;
      out_blocked <= out_busy_next | out_recent;
    end
  end

  // Move pointers past iteration 1 commits
  always @(posedge clk) begin
    if (reset) begin
      grant_pointer <= 64'd0;
      accept_pointer <= 64'd0;
    end
    else begin
      for (p = 0; p < 16; p = p + 1) begin
        if (first_commit[p]) begin
          accept_pointer[4*p +: 4] <= held_out[4*p +: 4] + 4'd1;
        end
        if (|first_pair[16*p +: 16]) begin
          grant_pointer[4*p +: 4] <= first_in[4*p +: 4] + 4'd1;
        end
      end
    end
  end

  // Register the commits
  always @(posedge clk) begin
    if (reset) begin
      commit_valid <= 16'd0;
      commit_out <= 64'd0;
    end
    else begin
      commit_valid <= in_commit;
      commit_out <= commit_index;
    end
  end

  sched_reservation u_reservation (
    .clk           (clk),
    .reset         (reset),
    .want          (want),
    .commit_valid  (in_commit),
    .commit_out    (commit_index),
    .wait_limit    (wait_limit),
    .reserve_valid (reserve_valid),
    .reserve_in    (reserve_in),
    .reserve_out   (reserve_out)
  );

endmodule
