// Waiting limit and reservation

module sched_reservation (
  input  wire         clk,
  input  wire         reset,
  input  wire [255:0] want,
  input  wire [15:0]  commit_valid,
  input  wire [63:0]  commit_out,
  input  wire [9:0]   wait_limit,
  output wire         reserve_valid,
  output reg  [3:0]   reserve_in,
  output reg  [3:0]   reserve_out
);

  // Commits of the last edge
  // The commits arrive at the very end of the cycle, after the last
  // iteration. They are only registered here and applied to the watch
  // pointers, wait counts and reservation one cycle later, before anything
  // reads those, which keeps this unit off the matcher's critical path.
  reg  [15:0] last_commit_valid;
  reg  [63:0] last_commit_out;

  wire [15:0] overdue;
  wire [15:0] pick;
  wire [3:0]  pick_index;
  wire        pick_any;
  wire [63:0] pick_terms;
  reg  [3:0]  pick_watch;
  wire [15:0] reserved_row;
  wire        reserved_want;
  wire [3:0]  reserved_commit_out;
  wire        reserved_served;
  reg  [3:0]  reserve_pointer;
  reg         reserve_held;
  reg         reserve_checked;
  integer     k;

  genvar i;

  always @(posedge clk) begin
    if (reset) begin
      last_commit_valid <= 16'd0;
      last_commit_out <= 64'd0;
    end
    else begin
      last_commit_valid <= commit_valid;
      last_commit_out <= commit_out;
    end
  end

  // Watch one pair per ingress port
  generate
    for (i = 0; i < 16; i = i + 1) begin : port
      reg  [3:0]  watch_base;
      reg  [9:0]  count_base;
      reg         checked;
      wire        served;
      wire [3:0]  watch;
      wire [9:0]  count;
      wire [15:0] row;
      wire        watched_want;

      // Move past the watched pair if it committed at the last edge
      assign served = checked & last_commit_valid[i] & (last_commit_out[4*i +: 4] == watch_base);
      assign watch = watch_base + {3'd0, served};
      assign count = served ? 10'd0 : count_base;

      assign row = want[16*i +: 16];
      assign watched_want = row[watch];
      assign overdue[i] = watched_want & (count >= wait_limit);
      assign pick_terms[4*i +: 4] = watch & {4{pick[i]}};

      // Advance the pointer or count the wait
      // A wait that is counted is checked against the commits in the next
      // cycle, as if the count had cleared at the edge of the commit.
      always @(posedge clk) begin
        if (reset) begin
          watch_base <= 4'd0;
          count_base <= 10'd0;
          checked <= 1'b0;
        end
        else if (~watched_want) begin
          watch_base <= watch + 4'd1;
          count_base <= 10'd0;
          checked <= 1'b0;
        end
        else begin
          watch_base <= watch;
          count_base <= (count == 10'd1023) ? count : count + 10'd1;
          checked <= 1'b1;
        end
      end
    end
  endgenerate

  // Pick the first overdue port at or after the pointer
  sched_rr_arbiter u_pick (
    .request     (overdue),
    .pointer     (reserve_pointer),
    .grant       (pick),
    .grant_index (pick_index),
    .grant_any   (pick_any)
  );

  // Select the watched egress port of the pick
  always @* begin
    pick_watch = 4'd0;
    for (k = 0; k < 16; k = k + 1) begin
      pick_watch = pick_watch | pick_terms[4*k +: 4];
    end
  end

  // Look up the reserved pair
  assign reserved_row = want[16*reserve_in +: 16];
  assign reserved_want = reserved_row[reserve_out];
  assign reserved_commit_out = last_commit_out[4*reserve_in +: 4];
  assign reserved_served = reserve_checked & last_commit_valid[reserve_in] & (reserved_commit_out == reserve_out);

  // End the reservation if its pair committed at the last edge
  assign reserve_valid = reserve_held & ~reserved_served;

  // Hold, end or make the reservation
  // A reservation that ends at an edge is not replaced at the same edge,
  // because a new one is made only in a cycle that holds none.
  always @(posedge clk) begin
    if (reset) begin
      reserve_held <= 1'b0;
      reserve_checked <= 1'b0;
      reserve_in <= 4'd0;
      reserve_out <= 4'd0;
      reserve_pointer <= 4'd0;
    end
    else if (reserve_valid) begin
      reserve_checked <= 1'b1;
      if (~reserved_want) begin
        reserve_held <= 1'b0;
      end
    end
    else begin
      reserve_held <= pick_any;
      reserve_checked <= 1'b0;
      if (pick_any) begin
        reserve_in <= pick_index;
        reserve_out <= pick_watch;
        reserve_pointer <= pick_index + 4'd1;
      end
    end
  end

endmodule
