// Register file and event counters

module sched_regs #(
  parameter ITERATIONS = 2
) (
  input  wire          clk,
  input  wire          reset,
  input  wire          handshake_reset,
  input  wire          scan_en,
  input  wire          ring_request,
  input  wire          ring_write,
  input  wire [7:0]    ring_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0]   ring_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [15:0]   granted,
  input  wire [15:0]   idle_beat,
  input  wire [15:0]   overflow,
  input  wire [15:0]   underflow,
  input  wire [15:0]   voq_full_wait,
  input  wire [63:0]   credit_wait,
  input  wire [767:0]  hdr_count,
  input  wire [1023:0] data_count,
  output reg           core_ack,
  output reg  [31:0]   core_read_data,
  output reg           core_error,
  output reg  [3:0]    class_enable,
  output reg  [7:0]    release_distance,
  output reg  [9:0]    wait_limit,
  output reg  [47:0]   hdr_threshold,
  output reg  [63:0]   data_threshold
);

  localparam [3:0] ITERATION_FIELD = ITERATIONS;

  integer k;

  // Synchronize the ring request
  wire request_seen;

  sched_sync u_request_sync (
    .clk(clk),
    .d(ring_request),
    .q(request_seen)
  );

  // Decode the address
  wire is_capability = ring_address == 8'h00;
  wire is_class_enable = ring_address == 8'h01;
  wire is_release_distance = ring_address == 8'h02;
  wire is_wait_limit = ring_address == 8'h03;
  wire is_hdr_threshold = ring_address[7:2] == 6'h01;
  wire is_data_threshold = ring_address[7:2] == 6'h02;
  wire is_error = ring_address[7:2] == 6'h04;
  wire is_packet_count = ring_address[7:4] == 4'h2;
  wire is_credit_stall = ring_address[7:2] == 6'h0C;
  wire is_voq_full_stall = ring_address[7:4] == 4'h4;
  wire is_credits = ring_address[7:6] == 2'b10;

  wire is_config = is_class_enable | is_release_distance | is_wait_limit | is_hdr_threshold | is_data_threshold;
  wire is_read_only = is_capability | is_credits;
  wire is_mapped = is_config | is_error | is_packet_count | is_credit_stall | is_voq_full_stall | is_read_only;
  wire access_error = ~is_mapped | (ring_write & is_read_only);

  wire [3:0] word_select = 4'b0001 << ring_address[1:0];
  wire [15:0] port_select = 16'd1 << ring_address[3:0];
  wire [63:0] pair_select = 64'd1 << ring_address[5:0];

  // Carry out one access per request
  // A core reset holds the access back instead of clearing the handshake, so
  // an access that meets a core reset is carried out once, after it. The ring
  // reset holds it back too, because the ring request can stay high for up to
  // one ring_clk cycle after that reset is asserted. Both resets come from
  // the last flip-flop of their synchronizers, which has no asynchronous
  // clear, so an access is decided once, at an edge, and its write, clear,
  // acknowledge and read data all follow that decision.
  wire access = request_seen & ~core_ack & ~reset & ~handshake_reset;
  wire write_strobe = access & ring_write;

  // Merge the credit waits per class
  reg [3:0] class_waiting;

  always @(*) begin
    class_waiting = 4'd0;
    for (k = 0; k < 16; k = k + 1)
      class_waiting = class_waiting | credit_wait[4*k +: 4];
  end

  // Gate each register group
  wire config_enable = reset | (write_strobe & is_config);
  wire error_enable = reset | (write_strobe & is_error) | (|idle_beat) | (|overflow) | (|underflow) | (|voq_full_wait);
  wire packet_enable = reset | (write_strobe & is_packet_count) | (|granted);
  wire credit_stall_enable = reset | (write_strobe & is_credit_stall) | (|class_waiting);
  wire voq_full_stall_enable = reset | (write_strobe & is_voq_full_stall) | (|voq_full_wait);

  wire config_clk;
  wire error_clk;
  wire packet_clk;
  wire credit_stall_clk;
  wire voq_full_stall_clk;

  sched_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_enable),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  sched_clock_gate u_error_gate (
    .clk(clk),
    .enable(error_enable),
    .test_enable(scan_en),
    .gated_clk(error_clk)
  );

  sched_clock_gate u_packet_gate (
    .clk(clk),
    .enable(packet_enable),
    .test_enable(scan_en),
    .gated_clk(packet_clk)
  );

  sched_clock_gate u_credit_stall_gate (
    .clk(clk),
    .enable(credit_stall_enable),
    .test_enable(scan_en),
    .gated_clk(credit_stall_clk)
  );

  sched_clock_gate u_voq_full_stall_gate (
    .clk(clk),
    .enable(voq_full_stall_enable),
    .test_enable(scan_en),
    .gated_clk(voq_full_stall_clk)
  );

  // Write the configuration registers
  always @(posedge config_clk) begin
    if (reset) begin
      class_enable <= 4'hF;
      release_distance <= 8'd0;
      wait_limit <= 10'h100;
      hdr_threshold <= {4{12'h00F}};
      data_threshold <= {4{16'h0FFF}};
    end
    else begin
      if (write_strobe & is_class_enable)
        class_enable <= ring_write_data[3:0];
      if (write_strobe & is_release_distance)
        release_distance <= ring_write_data[7:0];
      if (write_strobe & is_wait_limit)
        wait_limit <= ring_write_data[9:0];
      for (k = 0; k < 4; k = k + 1) begin
        if (write_strobe & is_hdr_threshold & word_select[k])
          hdr_threshold[12*k +: 12] <= ring_write_data[11:0];
        if (write_strobe & is_data_threshold & word_select[k])
          data_threshold[16*k +: 16] <= ring_write_data[15:0];
      end
    end
  end

  // Set and clear the error flags
  // A clearing write and an event on one bit leave the bit set.
  reg [15:0] error_idle_beat;
  reg [15:0] error_credit_overflow;
  reg [15:0] error_credit_underflow;
  reg [15:0] error_voq_full;

  wire error_clear = write_strobe & is_error;
  wire [15:0] clear_idle_beat = {16{error_clear & word_select[0]}} & ring_write_data[15:0];
  wire [15:0] clear_credit_overflow = {16{error_clear & word_select[1]}} & ring_write_data[15:0];
  wire [15:0] clear_credit_underflow = {16{error_clear & word_select[2]}} & ring_write_data[15:0];
  wire [15:0] clear_voq_full = {16{error_clear & word_select[3]}} & ring_write_data[15:0];

  always @(posedge error_clk) begin
    if (reset) begin
      error_idle_beat <= 16'd0;
      error_credit_overflow <= 16'd0;
      error_credit_underflow <= 16'd0;
      error_voq_full <= 16'd0;
    end
    else begin
      error_idle_beat <= (error_idle_beat & ~clear_idle_beat) | idle_beat;
      error_credit_overflow <= (error_credit_overflow & ~clear_credit_overflow) | overflow;
      error_credit_underflow <= (error_credit_underflow & ~clear_credit_underflow) | underflow;
      error_voq_full <= (error_voq_full & ~clear_voq_full) | voq_full_wait;
    end
  end

  // Count the events
  // A write of any value clears a counter, and an event in that cycle is lost.
  reg [511:0] packet_count;
  reg [127:0] credit_stall_count;
  reg [511:0] voq_full_stall_count;

  wire packet_clear = write_strobe & is_packet_count;
  wire credit_stall_clear = write_strobe & is_credit_stall;
  wire voq_full_stall_clear = write_strobe & is_voq_full_stall;

  always @(posedge packet_clk) begin
    for (k = 0; k < 16; k = k + 1) begin
      if (reset | (packet_clear & port_select[k]))
        packet_count[32*k +: 32] <= 32'd0;
      else if (granted[k])
        packet_count[32*k +: 32] <= packet_count[32*k +: 32] + 32'd1;
    end
  end

  always @(posedge credit_stall_clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      if (reset | (credit_stall_clear & word_select[k]))
        credit_stall_count[32*k +: 32] <= 32'd0;
      else if (class_waiting[k])
        credit_stall_count[32*k +: 32] <= credit_stall_count[32*k +: 32] + 32'd1;
    end
  end

  always @(posedge voq_full_stall_clk) begin
    for (k = 0; k < 16; k = k + 1) begin
      if (reset | (voq_full_stall_clear & port_select[k]))
        voq_full_stall_count[32*k +: 32] <= 32'd0;
      else if (voq_full_wait[k])
        voq_full_stall_count[32*k +: 32] <= voq_full_stall_count[32*k +: 32] + 32'd1;
    end
  end

  // Select the read value
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    read_value = read_value | ({32{is_capability}} & {8'd0, 8'd4, 8'd16, 4'd0, ITERATION_FIELD});
    read_value = read_value | ({32{is_class_enable}} & {28'd0, class_enable});
    read_value = read_value | ({32{is_release_distance}} & {24'd0, release_distance});
    read_value = read_value | ({32{is_wait_limit}} & {22'd0, wait_limit});
    for (k = 0; k < 4; k = k + 1) begin
      read_value = read_value | ({32{is_hdr_threshold & word_select[k]}} & {20'd0, hdr_threshold[12*k +: 12]});
      read_value = read_value | ({32{is_data_threshold & word_select[k]}} & {16'd0, data_threshold[16*k +: 16]});
      read_value = read_value | ({32{is_credit_stall & word_select[k]}} & credit_stall_count[32*k +: 32]);
    end
    read_value = read_value | ({32{is_error & word_select[0]}} & {16'd0, error_idle_beat});
    read_value = read_value | ({32{is_error & word_select[1]}} & {16'd0, error_credit_overflow});
    read_value = read_value | ({32{is_error & word_select[2]}} & {16'd0, error_credit_underflow});
    read_value = read_value | ({32{is_error & word_select[3]}} & {16'd0, error_voq_full});
    for (k = 0; k < 16; k = k + 1) begin
      read_value = read_value | ({32{is_packet_count & port_select[k]}} & packet_count[32*k +: 32]);
      read_value = read_value | ({32{is_voq_full_stall & port_select[k]}} & voq_full_stall_count[32*k +: 32]);
    end
    for (k = 0; k < 64; k = k + 1)
      read_value = read_value | ({32{is_credits & pair_select[k]}} & {4'd0, hdr_count[12*k +: 12], data_count[16*k +: 16]});
  end

  // Answer the ring request
  // Only the ring reset clears these flops, so a core reset neither repeats
  // nor loses an access that is already acknowledged.
  always @(posedge clk) begin
    if (handshake_reset) begin
      core_ack <= 1'b0;
      core_read_data <= 32'd0;
      core_error <= 1'b0;
    end
    else if (access) begin
      core_ack <= 1'b1;
      core_read_data <= read_value;
      core_error <= access_error;
    end
    else if (~request_seen) begin
      core_ack <= 1'b0;
    end
  end

endmodule
