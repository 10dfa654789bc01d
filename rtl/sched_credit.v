// Credit tracker

module sched_credit (
  input  wire          clk,
  input  wire          reset,
  input  wire          scan_en,
  input  wire [15:0]   cr_valid,
  input  wire [31:0]   cr_class,
  input  wire [63:0]   cr_hdr,
  input  wire [127:0]  cr_data,
  input  wire [15:0]   issue_valid,
  input  wire [63:0]   issue_out,
  input  wire [31:0]   issue_class,
  input  wire [255:0]  issue_need,
  input  wire [47:0]   hdr_threshold,
  input  wire [63:0]   data_threshold,
  output wire [63:0]   elig,
  output wire [767:0]  hdr_count,
  output wire [1023:0] data_count,
  output reg  [15:0]   overflow,
  output reg  [15:0]   underflow
);

  genvar o;
  genvar c;
  genvar i;

  wire [15:0] overflow_now;
  wire [15:0] underflow_now;

  // Add two 18-bit words and a carry in a parallel-prefix adder. The need from
  // the descriptor RAM and the credit return both arrive late in the cycle, and
  // an inferred adder would be mapped as a ripple chain.
  function [17:0] prefix_sum;
    input [17:0] left;
    input [17:0] right;
    input        carry_in;
    reg   [17:0] propagate;
    reg   [17:0] carry_generate;
    reg   [17:0] carry_propagate;
    integer span;
    integer position;
    begin
      propagate = left ^ right;
      carry_generate = left & right;
      carry_propagate = propagate;
      carry_generate[0] = carry_generate[0] | (propagate[0] & carry_in);
      for (span = 1; span < 18; span = span * 2) begin
        for (position = 17; position >= span; position = position - 1) begin
          carry_generate[position] = carry_generate[position] | (carry_propagate[position] & carry_generate[position-span]);
          carry_propagate[position] = carry_propagate[position] & carry_propagate[position-span];
        end
      end
      prefix_sum = propagate ^ {carry_generate[16:0], carry_in};
    end
  endfunction

  function [11:0] hdr_of_class;
    input [47:0] group;
    input [1:0]  index;
    begin
      case (index)
        2'd0: hdr_of_class = group[11:0];
        2'd1: hdr_of_class = group[23:12];
        2'd2: hdr_of_class = group[35:24];
        default: hdr_of_class = group[47:36];
      endcase
    end
  endfunction

  function [15:0] data_of_class;
    input [63:0] group;
    input [1:0]  index;
    begin
      case (index)
        2'd0: data_of_class = group[15:0];
        2'd1: data_of_class = group[31:16];
        2'd2: data_of_class = group[47:32];
        default: data_of_class = group[63:48];
      endcase
    end
  endfunction

  generate
    for (o = 0; o < 16; o = o + 1) begin : g_port
      localparam [3:0] PORT_INDEX = o;

      integer k;

      // Select the grant issued to this port
      wire [15:0] hit;
      reg  [1:0]  debit_class;
      reg  [3:0]  debit_hdr;
      reg  [11:0] debit_data;

      for (i = 0; i < 16; i = i + 1) begin : g_hit
        assign hit[i] = issue_valid[i] & (issue_out[4*i+3:4*i] == PORT_INDEX);
      end

      always @* begin
        debit_class = 2'd0;
        debit_hdr = 4'd0;
        debit_data = 12'd0;
        for (k = 0; k < 16; k = k + 1) begin
          debit_class = debit_class | (issue_class[2*k+:2] & {2{hit[k]}});
          debit_hdr = debit_hdr | (issue_need[16*k+:4] & {4{hit[k]}});
          debit_data = debit_data | (issue_need[16*k+4+:12] & {12{hit[k]}});
        end
      end

      wire debit_valid = |hit;

      // Return of this port
      // Register the return. It arrives 550 ps into the cycle, too late for
      // the adder, so it is added one cycle after it is taken.
      reg       return_valid;
      reg [1:0] return_class;
      reg [3:0] return_hdr;
      reg [7:0] return_data;

      always @(posedge clk) begin
        if (reset)
          return_valid <= 1'b0;
        else
          return_valid <= cr_valid[o];
      end

      always @(posedge clk) begin
        if (cr_valid[o]) begin
          return_class <= cr_class[2*o+1:2*o];
          return_hdr <= cr_hdr[4*o+3:4*o];
          return_data <= cr_data[8*o+7:8*o];
        end
      end

      wire       same_class = return_valid & (return_class == debit_class);

      wire [47:0] hdr_group = hdr_count[48*o+47:48*o];
      wire [63:0] data_group = data_count[64*o+63:64*o];

      // Add the return
      wire [11:0] return_hdr_base = hdr_of_class(hdr_group, return_class);
      wire [15:0] return_data_base = data_of_class(data_group, return_class);
      wire [17:0] return_hdr_sum = prefix_sum({6'd0, return_hdr_base}, {14'd0, return_hdr}, 1'b0);
      wire [17:0] return_data_sum = prefix_sum({2'd0, return_data_base}, {10'd0, return_data}, 1'b0);
      wire [11:0] return_hdr_value = (|return_hdr_sum[17:12]) ? 12'hfff : return_hdr_sum[11:0];
      wire [15:0] return_data_value = (|return_data_sum[17:16]) ? 16'hffff : return_data_sum[15:0];

      // Subtract the debit, with the return of the same class folded in by a
      // carry-save stage ahead of a single carry chain
      wire [11:0] debit_hdr_base = hdr_of_class(hdr_group, debit_class);
      wire [15:0] debit_data_base = data_of_class(data_group, debit_class);
      wire [17:0] hdr_base_word = {6'd0, debit_hdr_base};
      wire [17:0] hdr_return_word = {14'd0, return_hdr & {4{same_class}}};
      wire [17:0] hdr_need_word = ~{14'd0, debit_hdr};
      wire [17:0] data_base_word = {2'd0, debit_data_base};
      wire [17:0] data_return_word = {10'd0, return_data & {8{same_class}}};
      wire [17:0] data_need_word = ~{6'd0, debit_data};
      wire [17:0] hdr_partial = hdr_base_word ^ hdr_return_word ^ hdr_need_word;
      wire [16:0] hdr_carry = (hdr_base_word[16:0] & hdr_return_word[16:0]) | (hdr_base_word[16:0] & hdr_need_word[16:0]) | (hdr_return_word[16:0] & hdr_need_word[16:0]);
      wire [17:0] data_partial = data_base_word ^ data_return_word ^ data_need_word;
      wire [16:0] data_carry = (data_base_word[16:0] & data_return_word[16:0]) | (data_base_word[16:0] & data_need_word[16:0]) | (data_return_word[16:0] & data_need_word[16:0]);
      wire [17:0] debit_hdr_result = prefix_sum(hdr_partial, {hdr_carry, 1'b0}, 1'b1);
      wire [17:0] debit_data_result = prefix_sum(data_partial, {data_carry, 1'b0}, 1'b1);
      wire        debit_hdr_low = debit_hdr_result[17];
      wire        debit_hdr_high = ~debit_hdr_result[17] & (|debit_hdr_result[16:12]);
      wire        debit_data_low = debit_data_result[17];
      wire        debit_data_high = ~debit_data_result[17] & debit_data_result[16];
      wire [11:0] debit_hdr_value = debit_hdr_low ? 12'd0 : debit_hdr_high ? 12'hfff : debit_hdr_result[11:0];
      wire [15:0] debit_data_value = debit_data_low ? 16'd0 : debit_data_high ? 16'hffff : debit_data_result[15:0];

      // Flag the limits
      wire return_only = return_valid & ~(debit_valid & same_class);
      wire return_high = (|return_hdr_sum[17:12]) | (|return_data_sum[17:16]);

      assign overflow_now[o] = (return_only & return_high) | (debit_valid & (debit_hdr_high | debit_data_high));
      assign underflow_now[o] = debit_valid & (debit_hdr_low | debit_data_low);

      // Gate the counter group
      wire group_enable = reset | return_valid | debit_valid;
      wire group_clk;

      sched_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (group_enable),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      for (c = 0; c < 4; c = c + 1) begin : g_class
        reg  [11:0] hdr_counter;
        reg  [15:0] data_counter;
        reg         eligible;
        wire        debit_here = debit_valid & (debit_class == c);
        wire        return_here = return_valid & (return_class == c);

        always @(posedge group_clk) begin
          if (reset) begin
            hdr_counter <= 12'd0;
            data_counter <= 16'd0;
          end else if (debit_here) begin
            hdr_counter <= debit_hdr_value;
            data_counter <= debit_data_value;
          end else if (return_here) begin
            hdr_counter <= return_hdr_value;
            data_counter <= return_data_value;
          end
        end

        // Register eligibility from this cycle's counters
        always @(posedge clk) begin
          if (reset)
            eligible <= 1'b0;
          else
            eligible <= (hdr_counter >= hdr_threshold[12*c+11:12*c]) & (data_counter >= data_threshold[16*c+15:16*c]);
        end

        assign hdr_count[12*(4*o+c)+11:12*(4*o+c)] = hdr_counter;
        assign data_count[16*(4*o+c)+15:16*(4*o+c)] = data_counter;
        assign elig[4*o+c] = eligible;
      end
    end
  endgenerate

  // Register the limit flags
  // They set the error registers one cycle later, so that the sum and the
  // limit test stay out of the error group's clock gate enable.
  always @(posedge clk) begin
    if (reset) begin
      overflow <= 16'd0;
      underflow <= 16'd0;
    end else begin
      overflow <= overflow_now;
      underflow <= underflow_now;
    end
  end

endmodule
