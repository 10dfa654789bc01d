// Ingress unit

module sched_ingress (
  input  wire        clk,
  input  wire        reset,
  input  wire        port_reset,
  input  wire        scan_en,
  input  wire        ing_valid,
  input  wire [5:0]  ing_queue,
  input  wire [63:0] ing_desc,
  input  wire [3:0]  class_enable,
  input  wire [63:0] elig,
  input  wire        commit_valid,
  input  wire [3:0]  commit_out,
  input  wire [63:0] ram_read_data,
  output wire        ing_ready,
  output wire [15:0] want,
  output reg         cancel,
  output reg  [3:0]  cancel_out,
  output wire        ram_write_enable,
  output wire [6:0]  ram_write_address,
  output wire [63:0] ram_write_data,
  output wire        ram_read_enable,
  output wire [6:0]  ram_read_address,
  output reg         issue_valid,
  output reg  [3:0]  issue_out,
  output reg  [1:0]  issue_class,
  output reg  [7:0]  issue_length,
  output reg  [15:0] issue_need,
  output wire        ing_gnt_valid,
  output reg  [5:0]  ing_gnt_queue,
  output reg  [39:0] ing_gnt_handle,
  output reg  [3:0]  credit_wait,
  output reg         voq_full_wait
);

  genvar o;
  genvar c;

  // Skid buffer, entry 0 is the oldest
  reg        skid_valid0;
  reg        skid_valid1;
  reg [5:0]  skid_queue0;
  reg [5:0]  skid_queue1;
  reg [63:0] skid_desc0;
  reg [63:0] skid_desc1;

  // Occupancy bank
  reg [63:0] head_valid;
  reg [63:0] next_valid;
  reg [63:0] head_slot;

  reg        grant_valid;

  // The entries' data registers load on a transfer that the skid buffer has
  // room for, whether or not the reset takes it, so that the copy of the
  // reset that gates ing_ready, which falls between two edges, reaches only
  // the valid flags, which the reset clears. An entry loaded while the
  // reset refuses the transfer is never marked valid.
  wire room = ing_valid & ~skid_valid1;
  wire push = ing_valid & ing_ready;
  wire pop = ram_write_enable;

  assign ing_ready = ~skid_valid1 & ~port_reset;

  always @(posedge clk) begin
    if (reset) begin
      skid_valid0 <= 1'b0;
      skid_valid1 <= 1'b0;
    end else begin
      skid_valid0 <= skid_valid1 | push | (skid_valid0 & ~pop);
      skid_valid1 <= (skid_valid1 | (push & skid_valid0)) & ~pop;
    end
  end

  always @(posedge clk) begin
    if (skid_valid1 & pop) begin
      skid_queue0 <= skid_queue1;
      skid_desc0 <= skid_desc1;
    end else if (room & (~skid_valid0 | pop)) begin
      skid_queue0 <= ing_queue;
      skid_desc0 <= ing_desc;
    end
    if (room & skid_valid0 & ~pop) begin
      skid_queue1 <= ing_queue;
      skid_desc1 <= ing_desc;
    end
  end

  // Write the oldest entry once its VOQ has a free slot
  wire skid_voq_full = next_valid[skid_queue0];
  wire skid_slot = head_slot[skid_queue0] ^ head_valid[skid_queue0];

  assign ram_write_enable = skid_valid0 & ~skid_voq_full;
  assign ram_write_address = {skid_queue0, skid_slot};
  assign ram_write_data = skid_desc0;

  wire [63:0] write_hit = {63'd0, ram_write_enable} << skid_queue0;

  // Qualified heads and requests
  wire [63:0] qualified;
  wire [63:0] waiting_by_class;

  generate
    for (o = 0; o < 16; o = o + 1) begin : g_queue_out
      for (c = 0; c < 4; c = c + 1) begin : g_queue_class
        assign qualified[4*o+c] = head_valid[4*o+c] & class_enable[c] & elig[4*o+c];
        assign waiting_by_class[16*c+o] = head_valid[4*o+c] & class_enable[c] & ~elig[4*o+c];
      end
      assign want[o] = |qualified[4*o+3:4*o];
    end

  endgenerate

  // Register the stall events. They travel to the register file's counters
  // and clock gates, so they are counted one cycle after the stall.
  wire [3:0] credit_wait_now;

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_credit_wait
      assign credit_wait_now[c] = |waiting_by_class[16*c+15:16*c];
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      credit_wait <= 4'd0;
      voq_full_wait <= 1'b0;
    end else begin
      credit_wait <= credit_wait_now;
      voq_full_wait <= skid_valid0 & skid_voq_full;
    end
  end

  // Choose the class of every egress port ahead of the commit
  wire [15:0] commit_hit = {15'd0, commit_valid} << commit_out;
  wire [31:0] choice;
  wire [15:0] choice_slot;
  wire [63:0] grant_select;

  generate
    for (o = 0; o < 16; o = o + 1) begin : g_choice
      wire [3:0] candidates = qualified[4*o+3:4*o];
      wire [3:0] slots = head_slot[4*o+3:4*o];
      reg  [1:0] pointer;
      wire [1:0] second = pointer + 2'd1;
      wire [1:0] third = pointer + 2'd2;
      wire [1:0] fourth = pointer + 2'd3;
      wire [1:0] chosen;
      wire [1:0] after_chosen;

      assign chosen = candidates[pointer] ? pointer : candidates[second] ? second : candidates[third] ? third : fourth;
      assign after_chosen = chosen + 2'd1;
      assign choice[2*o+1:2*o] = chosen;
      assign choice_slot[o] = slots[chosen];

      for (c = 0; c < 4; c = c + 1) begin : g_select
        assign grant_select[4*o+c] = want[o] & (chosen == c);
      end

      // Move the class pointer past the granted class
      always @(posedge clk) begin
        if (reset)
          pointer <= 2'd0;
        else if (commit_hit[o] & want[o])
          pointer <= after_chosen;
      end
    end
  endgenerate

  // Read the committed head or cancel
  wire       commit_found = want[commit_out];
  wire [1:0] commit_class = choice[2*commit_out+:2];
  wire       commit_slot = choice_slot[commit_out];

  assign ram_read_enable = commit_valid & commit_found;
  assign ram_read_address = {commit_out, commit_class, commit_slot};

  // Register the cancel. The eligibility behind it comes from the credit
  // tracker, so it frees the ports one cycle later, off that long path.
  always @(posedge clk) begin
    if (reset)
      cancel <= 1'b0;
    else
      cancel <= commit_valid & ~commit_found;
  end

  always @(posedge clk) begin
    cancel_out <= commit_out;
  end

  wire [63:0] grant_hit;

  generate
    for (o = 0; o < 16; o = o + 1) begin : g_grant_hit
      assign grant_hit[4*o+3:4*o] = grant_select[4*o+3:4*o] & {4{commit_hit[o]}};
    end
  endgenerate

  // Update occupancy on the gated bank clock. A write and a grant on one VOQ
  // meet only when the VOQ holds a head alone, so the written slot becomes the
  // head and the next slot stays free.
  wire bank_enable = reset | ram_write_enable | ram_read_enable;
  wire bank_clk;

  sched_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always @(posedge bank_clk) begin
    if (reset) begin
      head_valid <= 64'd0;
      next_valid <= 64'd0;
      head_slot <= 64'd0;
    end else begin
      head_valid <= (head_valid & ~grant_hit) | (next_valid & grant_hit) | write_hit;
      next_valid <= (next_valid | (write_hit & head_valid)) & ~grant_hit;
      head_slot <= head_slot ^ grant_hit;
    end
  end

  // Read stage
  reg       read_valid;
  reg [3:0] read_out;
  reg [1:0] read_class;

  always @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= ram_read_enable;
  end

  always @(posedge clk) begin
    read_out <= commit_out;
    read_class <= commit_class;
  end

  // Issue stage. The read data is registered beside the RAM before it
  // travels to the egress and credit trackers, which spends one of the two
  // spare cycles of the rematch bound.
  always @(posedge clk) begin
    if (reset)
      issue_valid <= 1'b0;
    else
      issue_valid <= read_valid;
  end

  always @(posedge clk) begin
    issue_out <= read_out;
    issue_class <= read_class;
    issue_length <= ram_read_data[7:0];
    issue_need <= ram_read_data[23:8];
  end

  // Grant to the ingress port
  always @(posedge clk) begin
    if (reset)
      grant_valid <= 1'b0;
    else
      grant_valid <= read_valid;
  end

  always @(posedge clk) begin
    ing_gnt_queue <= {read_out, read_class};
    ing_gnt_handle <= ram_read_data[63:24];
  end

  assign ing_gnt_valid = grant_valid & ~port_reset;

endmodule
