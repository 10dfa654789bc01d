// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Longest run the bench can hold, and bits checked per chain
  localparam DEPTH = 8192;
  localparam PATTERN_BITS = 256;

  reg          clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          rst_n;
  reg          ring_rst_n;
  reg          scan_en;
  reg  [15:0]  scan_in;
  reg  [15:0]  ing_valid;
  reg  [95:0]  ing_queue;
  reg  [1023:0] ing_desc;
  reg  [15:0]  xb_beat_sent;
  reg  [15:0]  cr_valid;
  reg  [31:0]  cr_class;
  reg  [63:0]  cr_hdr;
  reg  [127:0] cr_data;
  reg          ring_in_valid;
  reg  [7:0]   ring_in_data;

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

  // Chain table, with the clock in bit 16 (1 for ring_clk) and the length below
  reg [31:0] chain_table [0:15];
  reg [15:0] length [0:15];
  reg        on_ring [0:15];
  reg [15:0] lfsr [0:15];
  reg        sent [0:16*DEPTH-1];
  reg        seen [0:16*DEPTH-1];
  reg [8*256-1:0] table_file;
  integer cycles;
  integer longest;
  integer core_count = 0;
  integer ring_count = 0;
  integer k;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan_shift_tb: no +chains=FILE");
      $finish;
    end
    for (k = 0; k < 16; k = k + 1)
      chain_table[k] = 32'hffffffff;
    $readmemh(table_file, chain_table);
    longest = 0;
    for (k = 0; k < 16; k = k + 1) begin
      if (^chain_table[k] === 1'bx || chain_table[k] == 32'hffffffff) begin
        $display("scan_shift_tb: chain table has no entry for chain %0d", k);
        $finish;
      end
      length[k] = chain_table[k][15:0];
      on_ring[k] = chain_table[k][16];
      lfsr[k] = 16'h1d0f + 16'h3a5 * k;
      if (length[k] > longest)
        longest = length[k];
    end
    cycles = longest + PATTERN_BITS;
    if (cycles > DEPTH) begin
      $display("scan_shift_tb: chains of %0d flops are longer than the bench holds", longest);
      $finish;
    end
  end

  // Hold every functional input still, scan enable high
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = 16'd0;
    ing_valid = 16'd0;
    ing_queue = 96'd0;
    ing_desc = 1024'd0;
    xb_beat_sent = 16'd0;
    cr_valid = 16'd0;
    cr_class = 32'd0;
    cr_hdr = 64'd0;
    cr_data = 128'd0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
  end

  // Run clk at 100 MHz and ring_clk at a third of that, each until its last step
  // A chain on the other clock then shifts three times in one of its steps,
  // or once in three, and fails.
  initial begin
    #10;
    while (core_count < cycles)
      #5 clk = ~clk;
  end

  initial begin
    #12.5;
    while (ring_count < cycles)
      #15 ring_clk = ~ring_clk;
  end

  // Record scan_out, then drive the next scan_in bit, between edges
  task shift_step;
    input select_ring;
    input integer step;
    integer chain;
    begin
      for (chain = 0; chain < 16; chain = chain + 1) begin
        if (on_ring[chain] == select_ring) begin
          seen[chain*DEPTH + step] = scan_out[chain];
          sent[chain*DEPTH + step] = lfsr[chain][0];
          scan_in[chain] = lfsr[chain][0];
          lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hb400 : 16'h0000);
        end
      end
    end
  endtask

  always @(negedge clk)
    if (core_count < cycles) begin
      shift_step(1'b0, core_count);
      core_count = core_count + 1;
    end

  always @(negedge ring_clk)
    if (ring_count < cycles) begin
      shift_step(1'b1, ring_count);
      ring_count = ring_count + 1;
    end

  // A bit sent at step n must come out at step n + length, inverted once per flop
  function matches;
    input integer chain;
    input integer delay;
    input inverted;
    integer step;
    begin
      matches = 1'b1;
      for (step = 0; step + delay < cycles; step = step + 1)
        if (seen[chain*DEPTH + step + delay] !== (sent[chain*DEPTH + step] ^ inverted))
          matches = 1'b0;
    end
  endfunction

  integer chain;
  integer delay;
  integer found;
  reg     inverted;
  reg     found_inverted;
  integer failures;

  initial begin
    wait (core_count == cycles && ring_count == cycles);
    #1;
    $display("scan_shift_tb: %0d shift cycles on each clock", cycles);
    failures = 0;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      inverted = length[chain][0];
      if (matches(chain, length[chain], inverted)) begin
        $display("RESULT PASS chain %0d: %0d bits came back after %0d cycles on %0s, %0s", chain,
                 cycles - length[chain], length[chain], on_ring[chain] ? "ring_clk" : "clk",
                 inverted ? "inverted" : "not inverted");
      end else begin
        failures = failures + 1;
        found = -1;
        found_inverted = 1'b0;
        for (delay = 1; delay <= longest + 16 && delay < cycles - 16 && found < 0; delay = delay + 1) begin
          if (matches(chain, delay, 1'b0)) begin
            found = delay;
            found_inverted = 1'b0;
          end else if (matches(chain, delay, 1'b1)) begin
            found = delay;
            found_inverted = 1'b1;
          end
        end
        if (found >= 0)
          $display("RESULT FAIL chain %0d: expected after %0d cycles %0s, came back after %0d %0s", chain,
                   length[chain], inverted ? "inverted" : "not inverted", found,
                   found_inverted ? "inverted" : "not inverted");
        else
          $display("RESULT FAIL chain %0d: expected after %0d cycles, the pattern never came back intact", chain,
                   length[chain]);
      end
    end
    $display("scan_shift_tb: done, %0d chains failed", failures);
    $finish;
  end

endmodule
