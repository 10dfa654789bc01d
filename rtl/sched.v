// Crossbar scheduler

module sched #(
  parameter ITERATIONS = 2
) (
  input  wire          clk,
  input  wire          rst_n,
  output wire          core_ready,
  input  wire [15:0]   ing_valid,
  output wire [15:0]   ing_ready,
  input  wire [95:0]   ing_queue,
  input  wire [1023:0] ing_desc,
  output wire [15:0]   ing_gnt_valid,
  output wire [95:0]   ing_gnt_queue,
  output wire [639:0]  ing_gnt_handle,
  output wire [63:0]   xb_sel,
  output wire [15:0]   xb_sel_valid,
  input  wire [15:0]   xb_beat_sent,
  input  wire [15:0]   cr_valid,
  input  wire [31:0]   cr_class,
  input  wire [63:0]   cr_hdr,
  input  wire [127:0]  cr_data,
  input  wire          ring_clk,
  input  wire          ring_rst_n,
  output wire          ring_ready,
  input  wire          ring_in_valid,
  input  wire [7:0]    ring_in_data,
  output wire          ring_out_valid,
  output wire [7:0]    ring_out_data,
  input  wire          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [15:0]   scan_out
);

  integer k;
  genvar n;

  // Synchronize the resets
  wire core_reset;
  wire [32:0] core_port_reset;
  wire ring_reset;
  wire [1:0] ring_port_reset;
  wire handshake_reset;

  // One port copy per crossbar valid output, one for core_ready, and one per
  // ingress port for its ready and grant valid outputs
  sched_reset_sync #(
    .PORT_COPIES(33)
  ) u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .reset(core_reset),
    .port_reset(core_port_reset)
  );

  sched_reset_sync #(
    .PORT_COPIES(2)
  ) u_ring_reset (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .reset(ring_reset),
    .port_reset(ring_port_reset)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  sched_reset_sync u_handshake_reset (
    .clk(clk),
    .reset_n(ring_rst_n),
    .reset(handshake_reset),
    .port_reset()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign core_ready = ~core_port_reset[16];
  assign ring_ready = ~ring_port_reset[0];

  // Tie off scan until the chains are stitched
  assign scan_out = 16'd0;

  // Configuration nets
  wire [3:0] class_enable;
  wire [7:0] release_distance;
  wire [9:0] wait_limit;
  wire [47:0] hdr_threshold;
  wire [63:0] data_threshold;

  // Ingress nets
  wire [255:0] want;
  wire [15:0] commit_valid;
  wire [63:0] commit_out;
  wire [15:0] cancel;
  wire [63:0] cancel_out;
  wire [15:0] issue_valid;
  wire [63:0] issue_out;
  wire [31:0] issue_class;
  wire [127:0] issue_length;
  wire [255:0] issue_need;
  wire [63:0] credit_wait;
  wire [15:0] voq_full_wait;

  // Egress nets
  wire [15:0] out_release;
  wire [255:0] in_release_by_out;
  wire [255:0] active_inputs;
  wire [15:0] idle_beat;
  wire [15:0] granted;
  reg [15:0] in_release;

  // Credit nets
  wire [63:0] elig;
  wire [767:0] hdr_count;
  wire [1023:0] data_count;
  wire [15:0] overflow;
  wire [15:0] underflow;

  // Place the ingress units and descriptor RAMs
  generate
    for (n = 0; n < 16; n = n + 1) begin : u_ingress_gen
      wire ram_write_enable;
      wire [6:0] ram_write_address;
      wire [63:0] ram_write_data;
      wire ram_read_enable;
      wire [6:0] ram_read_address;
      wire [63:0] ram_read_data;

      sched_ingress u_ingress (
        .clk(clk),
        .reset(core_reset),
        .port_reset(core_port_reset[17 + n]),
        .scan_en(scan_en),
        .ing_valid(ing_valid[n]),
        .ing_queue(ing_queue[6*n +: 6]),
        .ing_desc(ing_desc[64*n +: 64]),
        .class_enable(class_enable),
        .elig(elig),
        .commit_valid(commit_valid[n]),
        .commit_out(commit_out[4*n +: 4]),
        .ram_read_data(ram_read_data),
        .ing_ready(ing_ready[n]),
        .want(want[16*n +: 16]),
        .cancel(cancel[n]),
        .cancel_out(cancel_out[4*n +: 4]),
        .ram_write_enable(ram_write_enable),
        .ram_write_address(ram_write_address),
        .ram_write_data(ram_write_data),
        .ram_read_enable(ram_read_enable),
        .ram_read_address(ram_read_address),
        .issue_valid(issue_valid[n]),
        .issue_out(issue_out[4*n +: 4]),
        .issue_class(issue_class[2*n +: 2]),
        .issue_length(issue_length[8*n +: 8]),
        .issue_need(issue_need[16*n +: 16]),
        .ing_gnt_valid(ing_gnt_valid[n]),
        .ing_gnt_queue(ing_gnt_queue[6*n +: 6]),
        .ing_gnt_handle(ing_gnt_handle[40*n +: 40]),
        .credit_wait(credit_wait[4*n +: 4]),
        .voq_full_wait(voq_full_wait[n])
      );

      sched_desc_ram u_ram (
        .clk(clk),
        .read_enable(ram_read_enable),
        .read_address(ram_read_address),
        .write_enable(ram_write_enable),
        .write_address(ram_write_address),
        .write_data(ram_write_data),
        .read_data(ram_read_data)
      );

    end
  endgenerate

  // Match ingress to egress ports
  sched_matcher #(
    .ITERATIONS(ITERATIONS)
  ) u_matcher (
    .clk(clk),
    .reset(core_reset),
    .want(want),
    .out_release(out_release),
    .in_release(in_release),
    .cancel(cancel),
    .cancel_out(cancel_out),
    .wait_limit(wait_limit),
    .commit_valid(commit_valid),
    .commit_out(commit_out)
  );

  // Place the egress trackers
  generate
    for (n = 0; n < 16; n = n + 1) begin : u_egress_gen
      sched_egress #(
        .PORT(n)
      ) u_egress (
        .clk(clk),
        .reset(core_reset),
        .beat_sent(xb_beat_sent[n]),
        .release_distance(release_distance),
        .issue_valid(issue_valid),
        .issue_out(issue_out),
        .issue_length(issue_length),
        .active_inputs(active_inputs),
        .port_reset(core_port_reset[n]),
        .xb_sel(xb_sel[4*n +: 4]),
        .xb_sel_valid(xb_sel_valid[n]),
        .out_release(out_release[n]),
        .in_release(in_release_by_out[16*n +: 16]),
        .active_input_out(active_inputs[16*n +: 16]),
        .idle_beat(idle_beat[n]),
        .granted(granted[n])
      );
    end
  endgenerate

  // Merge the registered releases per ingress port
  always @(*) begin
    in_release = 16'd0;
    for (k = 0; k < 16; k = k + 1)
      in_release = in_release | in_release_by_out[16*k +: 16];
  end

  // Track the credits
  sched_credit u_credit (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .cr_valid(cr_valid),
    .cr_class(cr_class),
    .cr_hdr(cr_hdr),
    .cr_data(cr_data),
    .issue_valid(issue_valid),
    .issue_out(issue_out),
    .issue_class(issue_class),
    .issue_need(issue_need),
    .hdr_threshold(hdr_threshold),
    .data_threshold(data_threshold),
    .elig(elig),
    .hdr_count(hdr_count),
    .data_count(data_count),
    .overflow(overflow),
    .underflow(underflow)
  );

  // Connect the register file to the ring
  wire ring_request;
  wire ring_write;
  wire [7:0] ring_address;
  wire [31:0] ring_write_data;
  wire core_ack;
  wire [31:0] core_read_data;
  wire core_error;

  sched_regs #(
    .ITERATIONS(ITERATIONS)
  ) u_regs (
    .clk(clk),
    .reset(core_reset),
    .handshake_reset(handshake_reset),
    .scan_en(scan_en),
    .ring_request(ring_request),
    .ring_write(ring_write),
    .ring_address(ring_address),
    .ring_write_data(ring_write_data),
    .granted(granted),
    .idle_beat(idle_beat),
    .overflow(overflow),
    .underflow(underflow),
    .voq_full_wait(voq_full_wait),
    .credit_wait(credit_wait),
    .hdr_count(hdr_count),
    .data_count(data_count),
    .core_ack(core_ack),
    .core_read_data(core_read_data),
    .core_error(core_error),
    .class_enable(class_enable),
    .release_distance(release_distance),
    .wait_limit(wait_limit),
    .hdr_threshold(hdr_threshold),
    .data_threshold(data_threshold)
  );

  sched_ring #(
    .NODE_ADDRESS(8'h01)
  ) u_ring (
    .ring_clk(ring_clk),
    .reset(ring_reset),
    .port_reset(ring_port_reset[1]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .core_ack(core_ack),
    .core_read_data(core_read_data),
    .core_error(core_error),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_request(ring_request),
    .ring_write(ring_write),
    .ring_address(ring_address),
    .ring_write_data(ring_write_data)
  );

endmodule
