// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  // Run length after the resets, in core cycles
  localparam RUN_CYCLES = 700;
  localparam RESET_RING_CYCLES = 20;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg  [15:0]  ing_valid = 16'd0;
  reg  [95:0]  ing_queue = 96'd0;
  reg  [1023:0] ing_desc = 1024'd0;
  reg  [15:0]  xb_beat_sent = 16'd0;
  reg  [15:0]  cr_valid = 16'd0;
  reg  [31:0]  cr_class = 32'd0;
  reg  [63:0]  cr_hdr = 64'd0;
  reg  [127:0] cr_data = 128'd0;
  reg          ring_clk = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg          ring_in_valid = 1'b0;
  reg  [7:0]   ring_in_data = 8'd0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'd0;

  wire         core_ready;
  wire [15:0]  ing_ready;
  wire [15:0]  ing_gnt_valid;
  wire [95:0]  ing_gnt_queue;
  wire [639:0] ing_gnt_handle;
  wire [63:0]  xb_sel;
  wire [15:0]  xb_sel_valid;
  wire         ring_ready;
  wire         ring_out_valid;
  wire [7:0]   ring_out_data;
  wire [15:0]  scan_out;

  sched dut (
    .clk(clk),
    .rst_n(rst_n),
    .core_ready(core_ready),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_queue(ing_queue),
    .ing_desc(ing_desc),
    .ing_gnt_valid(ing_gnt_valid),
    .ing_gnt_queue(ing_gnt_queue),
    .ing_gnt_handle(ing_gnt_handle),
    .xb_sel(xb_sel),
    .xb_sel_valid(xb_sel_valid),
    .xb_beat_sent(xb_beat_sent),
    .cr_valid(cr_valid),
    .cr_class(cr_class),
    .cr_hdr(cr_hdr),
    .cr_data(cr_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_ready(ring_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run the core clock at 900 MHz and the ring clock at 100 MHz, out of phase
  always #0.5555 clk = ~clk;

  initial begin
    #1.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // Unknown counts per output, and traffic seen
  integer core_samples = 0;
  integer ring_samples = 0;
  integer unknown_core_ready = 0;
  integer unknown_ing_ready = 0;
  integer unknown_ing_gnt_valid = 0;
  integer unknown_xb_sel_valid = 0;
  integer unknown_ing_gnt_queue = 0;
  integer unknown_ing_gnt_handle = 0;
  integer unknown_xb_sel = 0;
  integer unknown_scan_out = 0;
  integer unknown_ring_ready = 0;
  integer unknown_ring_out_valid = 0;
  integer unknown_ring_out_data = 0;
  integer first_unknown_core = -1;
  integer first_unknown_ring = -1;
  integer grants_seen = 0;
  integer select_cycles = 0;
  integer ring_bytes_seen = 0;
  integer core_ready_cycles = 0;
  integer ring_ready_cycles = 0;
  reg     checking_core = 1'b0;
  reg     checking_ring = 1'b0;
  integer core_cycle = 0;
  integer k;

  function unknown;
    input [63:0] value;
    begin
      unknown = (^value === 1'bx);
    end
  endfunction

  // Sample the core outputs in the middle of each cycle
  always @(negedge clk) begin
    if (checking_core) begin
      core_samples = core_samples + 1;
      core_cycle = core_cycle + 1;
      if (unknown(core_ready)) unknown_core_ready = unknown_core_ready + 1;
      if (unknown(ing_ready)) unknown_ing_ready = unknown_ing_ready + 1;
      if (unknown(ing_gnt_valid)) unknown_ing_gnt_valid = unknown_ing_gnt_valid + 1;
      if (unknown(xb_sel_valid)) unknown_xb_sel_valid = unknown_xb_sel_valid + 1;
      if (unknown(scan_out)) unknown_scan_out = unknown_scan_out + 1;
      if (core_ready === 1'b1) core_ready_cycles = core_ready_cycles + 1;
      for (k = 0; k < 16; k = k + 1) begin
        if (ing_gnt_valid[k] === 1'b1) begin
          grants_seen = grants_seen + 1;
          if (unknown(ing_gnt_queue[6*k +: 6])) unknown_ing_gnt_queue = unknown_ing_gnt_queue + 1;
          if (unknown(ing_gnt_handle[40*k +: 40])) unknown_ing_gnt_handle = unknown_ing_gnt_handle + 1;
        end
        if (xb_sel_valid[k] === 1'b1) begin
          select_cycles = select_cycles + 1;
          if (unknown(xb_sel[4*k +: 4])) unknown_xb_sel = unknown_xb_sel + 1;
        end
      end
      if (first_unknown_core < 0 && (unknown(core_ready) || unknown(ing_ready) || unknown(ing_gnt_valid) ||
          unknown(xb_sel_valid) || unknown(scan_out))) begin
        first_unknown_core = core_cycle;
        $display("four_state_tb: first unknown core output in cycle %0d after reset", core_cycle);
      end
    end
  end

  // Sample the ring outputs in the middle of each ring cycle
  always @(negedge ring_clk) begin
    if (checking_ring) begin
      ring_samples = ring_samples + 1;
      if (unknown(ring_ready)) unknown_ring_ready = unknown_ring_ready + 1;
      if (unknown(ring_out_valid)) unknown_ring_out_valid = unknown_ring_out_valid + 1;
      if (ring_ready === 1'b1) ring_ready_cycles = ring_ready_cycles + 1;
      if (ring_out_valid === 1'b1) begin
        ring_bytes_seen = ring_bytes_seen + 1;
        if (unknown(ring_out_data)) unknown_ring_out_data = unknown_ring_out_data + 1;
      end
      if (first_unknown_ring < 0 && (unknown(ring_ready) || unknown(ring_out_valid))) begin
        first_unknown_ring = ring_samples;
        $display("four_state_tb: first unknown ring output in ring cycle %0d after reset", ring_samples);
      end
    end
  end

  // Send each egress port a beat in every cycle that it selects
  always @(negedge clk) begin
    for (k = 0; k < 16; k = k + 1)
      xb_beat_sent[k] <= (xb_sel_valid[k] === 1'b1);
  end

  // Present one descriptor to every ingress port, to egress port k + shift
  task present;
    input integer shift;
    input integer sequence;
    integer port;
    integer egress;
    begin
      @(negedge clk);
      for (port = 0; port < 16; port = port + 1) begin
        egress = (port + shift) % 16;
        ing_queue[6*port +: 6] = {egress[3:0], 2'd0};
        ing_desc[64*port +: 64] = {24'd0, port[7:0], sequence[7:0], 12'd4, 4'd1, 8'd6};
      end
      ing_valid = 16'hffff;
      while (ing_ready !== 16'hffff)
        @(negedge clk);
      @(negedge clk);
      ing_valid = 16'd0;
    end
  endtask

  // Send one ring frame, a byte per ring cycle
  task send_frame;
    input [7:0] node;
    input [7:0] command;
    input [7:0] address;
    input [31:0] data;
    integer index;
    reg [55:0] frame;
    begin
      frame = {data, address, command, node};
      for (index = 0; index < 7; index = index + 1) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = frame[8*index +: 8];
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'd0;
    end
  endtask

  // Hold both resets with both clocks running
  initial begin
    $display("four_state_tb: both resets asserted for %0d ring cycles", RESET_RING_CYCLES);
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("four_state_tb: core reset released at %0t ps", $time);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("four_state_tb: ring reset released at %0t ps", $time);
  end

  // Start checking at the first edge after each release
  always @(posedge clk)
    if (rst_n)
      checking_core <= 1'b1;

  always @(posedge ring_clk)
    if (ring_rst_n)
      checking_ring <= 1'b1;

  // Return credits of class 0 to every egress port
  initial begin
    wait (core_ready === 1'b1);
    @(negedge clk);
    cr_valid = 16'hffff;
    cr_class = 32'd0;
    cr_hdr = {16{4'd15}};
    cr_data = {16{8'd255}};
    repeat (20) @(negedge clk);
    cr_valid = 16'd0;
    $display("four_state_tb: credits returned");
  end

  // Present two descriptors per port, then two more to other ports
  initial begin
    wait (core_ready === 1'b1);
    repeat (30) @(negedge clk);
    present(1, 0);
    present(1, 1);
    repeat (40) @(negedge clk);
    present(5, 2);
    present(5, 3);
    $display("four_state_tb: descriptors presented");
  end

  // Read CAPABILITY, write RELEASE_DISTANCE and pass a frame to another node
  initial begin
    wait (ring_ready === 1'b1);
    repeat (2) @(negedge ring_clk);
    send_frame(8'h01, 8'h00, 8'h00, 32'd0);
    repeat (24) @(negedge ring_clk);
    send_frame(8'h02, 8'h00, 8'h05, 32'h12345678);
    repeat (4) @(negedge ring_clk);
    send_frame(8'h01, 8'h01, 8'h02, 32'd2);
    $display("four_state_tb: ring frames sent");
  end

  // Report one line per output
  task result;
    input [8*24-1:0] name;
    input integer unknowns;
    input integer samples;
    begin
      if (unknowns == 0)
        $display("RESULT PASS %0s: 0 unknown of %0d samples", name, samples);
      else
        $display("RESULT FAIL %0s: unknown in %0d of %0d samples", name, unknowns, samples);
    end
  endtask

  initial begin
    wait (checking_core === 1'b1);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("four_state_tb: %0d core and %0d ring cycles checked", core_samples, ring_samples);
    $display("four_state_tb: traffic %0d grants, %0d select cycles, %0d ring bytes out", grants_seen, select_cycles, ring_bytes_seen);
    result("core_ready", unknown_core_ready, core_samples);
    result("ing_ready", unknown_ing_ready, core_samples);
    result("ing_gnt_valid", unknown_ing_gnt_valid, core_samples);
    result("xb_sel_valid", unknown_xb_sel_valid, core_samples);
    result("scan_out", unknown_scan_out, core_samples);
    result("ing_gnt_queue", unknown_ing_gnt_queue, grants_seen);
    result("ing_gnt_handle", unknown_ing_gnt_handle, grants_seen);
    result("xb_sel", unknown_xb_sel, select_cycles);
    result("ring_ready", unknown_ring_ready, ring_samples);
    result("ring_out_valid", unknown_ring_out_valid, ring_samples);
    result("ring_out_data", unknown_ring_out_data, ring_bytes_seen);

    // A valid-qualified output that was never valid was not checked
    if (core_ready_cycles > 0 && ring_ready_cycles > 0)
      $display("RESULT PASS ready: core ready %0d cycles, ring ready %0d cycles", core_ready_cycles, ring_ready_cycles);
    else
      $display("RESULT FAIL ready: core ready %0d cycles, ring ready %0d cycles", core_ready_cycles, ring_ready_cycles);
    if (grants_seen > 0 && select_cycles > 0 && ring_bytes_seen > 0)
      $display("RESULT PASS traffic: %0d grants, %0d select cycles, %0d ring bytes", grants_seen, select_cycles, ring_bytes_seen);
    else
      $display("RESULT FAIL traffic: %0d grants, %0d select cycles, %0d ring bytes", grants_seen, select_cycles, ring_bytes_seen);
    $display("four_state_tb: done");
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000;
    $display("four_state_tb: watchdog expired");
    $finish;
  end

endmodule
