// Scheduler testbench

`timescale 1ns/1ps

module sched_tb;

  typedef struct packed {
    logic [5:0]  queue;
    logic [63:0] desc;
  } item_t;

  typedef struct packed {
    logic [1:0]  class_index;
    logic [15:0] hdr;
    logic [23:0] data;
    logic [31:0] due;
  } credit_return_t;

  // Clocks and resets
  real  clk_period = 1.111;
  real  clk_high = 0.555;
  real  clk_low = 0.556;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.111;
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    clk_low = clk_period - clk_high;
    #1.0;
    forever begin
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  // The ring clock starts at an odd offset to stay asynchronous to clk
  initial begin
    #3.7;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // Design inputs
  logic [15:0]   ing_valid = '0;
  logic [95:0]   ing_queue = '0;
  logic [1023:0] ing_desc = '0;
  logic [15:0]   xb_beat_sent = '0;
  logic [15:0]   cr_valid = '0;
  logic [31:0]   cr_class = '0;
  logic [63:0]   cr_hdr = '0;
  logic [127:0]  cr_data = '0;
  logic          ring_in_valid = 1'b0;
  logic [7:0]    ring_in_data = 8'h0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;

  // Design outputs
  wire           core_ready;
  wire [15:0]    ing_ready;
  wire [15:0]    ing_gnt_valid;
  wire [95:0]    ing_gnt_queue;
  wire [639:0]   ing_gnt_handle;
  wire [63:0]    xb_sel;
  wire [15:0]    xb_sel_valid;
  wire           ring_ready;
  wire           ring_out_valid;
  wire [7:0]     ring_out_data;
  wire [15:0]    scan_out;

  // Model outputs
  wire           model_core_ready;
  wire [15:0]    model_ing_ready;
  wire [15:0]    model_ing_gnt_valid;
  wire [95:0]    model_ing_gnt_queue;
  wire [639:0]   model_ing_gnt_handle;
  wire [63:0]    model_xb_sel;
  wire [15:0]    model_xb_sel_valid;
  wire           model_ring_ready;
  wire           model_ring_out_valid;
  wire [7:0]     model_ring_out_data;

  int model_iterations = 3;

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

  sched_model model (
    .clk(clk),
    .rst_n(rst_n),
    .iterations(model_iterations),
    .core_ready(model_core_ready),
    .ing_valid(ing_valid),
    .ing_ready(model_ing_ready),
    .ing_queue(ing_queue),
    .ing_desc(ing_desc),
    .ing_gnt_valid(model_ing_gnt_valid),
    .ing_gnt_queue(model_ing_gnt_queue),
    .ing_gnt_handle(model_ing_gnt_handle),
    .xb_sel(model_xb_sel),
    .xb_sel_valid(model_xb_sel_valid),
    .xb_beat_sent(xb_beat_sent),
    .cr_valid(cr_valid),
    .cr_class(cr_class),
    .cr_hdr(cr_hdr),
    .cr_data(cr_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_ready(model_ring_ready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(model_ring_out_valid),
    .ring_out_data(model_ring_out_data)
  );

  // Run control
  string test_name = "workload";
  int    seed = 1;
  int    cycle = 0;
  int    ring_cycle = 0;
  int    iterations = 3;
  logic  failed = 1'b0;
  logic  compare_enable = 1'b0;
  logic  ring_data_check = 1'b1;
  logic [31:0] rng_state = 32'h1;

  // Ingress sources
  item_t       source_queue [16][$];
  item_t       presented [16][$];
  logic [63:0] outstanding [16][64][$];
  int          slots [16][64];
  logic        source_enable [16];
  logic        allow_violation [16];
  logic        source_busy [16];
  int          source_gap_pct = 0;
  logic [39:0] next_handle = 40'h00_0000_0001;
  logic [63:0] desc_by_handle [logic [39:0]];
  int          accept_cycle_by_handle [logic [39:0]];
  int          grant_cycle_by_handle [logic [39:0]];

  // Grants and crossbar
  item_t       grant_store [16][$];
  logic        xb_active [16];
  int          xb_in [16];
  int          xb_length [16];
  int          xb_beats [16];
  item_t       xb_item [16];
  int          stall_pct = 0;
  int          idle_beat_pct = 0;
  logic        hold_beats [16];
  logic        hold_last [16];
  logic        force_idle_beat [16];
  logic        continuous_idle_beat [16];
  logic        beat_on_ready = 1'b0;
  int          grants_total = 0;
  int          grants_to [16];
  int          packets_sent = 0;
  int          dropped_grants = 0;
  int          cut_packets = 0;
  int          last_select_cycle [16];
  logic [15:0] idle_beat_seen = '0;
  int          log_output = -1;
  int          grant_log [$];

  // Measurements
  logic        measure_rematch [16];
  int          last_end_cycle [16];
  int          rematch_worst = 0;
  int          rematch_count = 0;
  int          first_grant_cycle [16];
  int          window_length = 3000;
  int          window_start = -1;
  int          window_end = -1;
  longint      window_beats = 0;
  realtime     window_start_ns = 0.0;
  realtime     window_end_ns = 0.0;

  // Egress credit returns
  int             allot_hdr [16][4];
  int             allot_data [16][4];
  credit_return_t return_queue [16][$];
  logic           hold_returns [16];
  int             return_delay_min = 2;
  int             return_delay_max = 2;
  int             avail_hdr [16][4];
  int             avail_data [16][4];
  logic           credit_check = 1'b1;

  // Reset tracking
  logic core_up = 1'b0;
  logic drive_core_up = 1'b0;
  int   first_ready_cycle = -1;
  int   first_cycle_descriptors = 0;
  int   first_cycle_returns = 0;
  int   first_cycle_beats = 0;

  // Traffic generation
  int   gen_mode = 0;
  int   gen_length_min = 1;
  int   gen_length_max = 8;
  int   gen_class_mask = 4'hF;
  int   gen_hdr_max = 1;
  int   gen_prob = 100;
  int   gen_depth = 2;
  int   gen_multiplier = 5;
  int   gen_shift = 3;
  int   gen_in_mask = 16'hFFFF;
  int   gen_out_mask = 16'hFFFF;
  logic gen_zero_data = 1'b0;

  // Ring master
  int          ring_tx [$];
  logic [55:0] rx_frames [$];
  int          rx_frame_cycle [$];
  int          partial_frames [$];
  logic [7:0]  rx_bytes [$];
  int          rx_start_cycle = 0;
  int          tx_frame_cycle [$];
  int          ring_abort_count = 0;
  logic        ring_up = 1'b0;
  int          ring_ready_cycle = -1;
  int          ring_first_transfer_cycle = -1;

  // Fail and pass
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0t ns] cycle %0d: %s", $time, cycle, reason);
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  initial begin
    #400000.0;
    fail("watchdog: the run did not finish within 400 us");
  end

  // Random numbers from a fixed xorshift, so runs repeat on every simulator
  function automatic int unsigned random_next();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(random_next() % 32'(high - low + 1));
  endfunction

  function automatic int random_pct();
    return int'(random_next() % 32'd100);
  endfunction

  // Make a descriptor and queue it at its ingress port
  task automatic add_packet(input int k, input int o, input int c, input int length,
                            input int hdr = 1, input int data = -1);
    item_t       item;
    logic [39:0] handle;
    if (data < 0)
      data = 4 * length;
    handle = {8'(k * 16 + o) ^ 8'hA5, next_handle[31:0]};
    next_handle = next_handle + 40'd1;
    item.queue = {4'(o), 2'(c)};
    item.desc = {handle, 12'(data), 4'(hdr), 8'(length)};
    desc_by_handle[handle] = item.desc;
    source_queue[k].push_back(item);
  endtask

  task automatic give_credits(input int o, input int c, input int hdr, input int data);
    credit_return_t r;
    r.class_index = 2'(c);
    r.hdr = 16'(hdr);
    r.data = 24'(data);
    r.due = 32'(cycle);
    return_queue[o].push_back(r);
  endtask

  task automatic step();
    @(posedge clk);
    #(0.1 * clk_period);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      step();
  endtask

  function automatic logic traffic_idle();
    for (int k = 0; k < 16; k++)
      if (source_queue[k].size() != 0 || presented[k].size() != 0 || grant_store[k].size() != 0)
        return 1'b0;
    for (int o = 0; o < 16; o++)
      if (xb_active[o] || xb_sel_valid[o])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_drain(input int limit = 20000);
    int waited;
    waited = 0;
    gen_mode = 0;
    while (!traffic_idle()) begin
      step();
      waited++;
      if (waited > limit)
        fail($sformatf("traffic did not drain within %0d cycles", limit));
    end
    wait_cycles(8);
  endtask

  // Packets left at an ingress port: the one being sent on the crossbar
  function automatic int remaining_now(input int o);
    int in;
    logic [39:0] handle;
    if (!xb_sel_valid[o])
      return 0;
    if (xb_active[o])
      return xb_length[o] - xb_beats[o];
    in = int'(xb_sel[4*o +: 4]);
    if (grant_store[in].size() > 0)
      return int'(grant_store[in][0].desc[7:0]);
    handle = ing_gnt_handle[40*in +: 40];
    if (ing_gnt_valid[in] && desc_by_handle.exists(handle))
      return int'(desc_by_handle[handle][7:0]);
    return 0;
  endfunction

  // Compare the design with the model at each clk sample point
  task automatic compare_core();
    if (core_ready !== model_core_ready)
      fail($sformatf("core_ready %b, model %b", core_ready, model_core_ready));
    if (ing_ready !== model_ing_ready)
      fail($sformatf("ing_ready %h, model %h", ing_ready, model_ing_ready));
    if (ing_gnt_valid !== model_ing_gnt_valid)
      fail($sformatf("ing_gnt_valid %h, model %h", ing_gnt_valid, model_ing_gnt_valid));
    for (int k = 0; k < 16; k++)
      if (model_ing_gnt_valid[k]) begin
        if (ing_gnt_queue[6*k +: 6] !== model_ing_gnt_queue[6*k +: 6])
          fail($sformatf("ing_gnt_queue[%0d] %h, model %h", k, ing_gnt_queue[6*k +: 6], model_ing_gnt_queue[6*k +: 6]));
        if (ing_gnt_handle[40*k +: 40] !== model_ing_gnt_handle[40*k +: 40])
          fail($sformatf("ing_gnt_handle[%0d] %h, model %h", k, ing_gnt_handle[40*k +: 40], model_ing_gnt_handle[40*k +: 40]));
      end
    if (xb_sel_valid !== model_xb_sel_valid)
      fail($sformatf("xb_sel_valid %h, model %h", xb_sel_valid, model_xb_sel_valid));
    for (int o = 0; o < 16; o++)
      if (model_xb_sel_valid[o] && xb_sel[4*o +: 4] !== model_xb_sel[4*o +: 4])
        fail($sformatf("xb_sel[%0d] %0d, model %0d", o, xb_sel[4*o +: 4], model_xb_sel[4*o +: 4]));
    if (model.model_errors != 0)
      fail("the model found an inconsistent state");
  endtask

  task automatic compare_ring();
    if (ring_ready !== model_ring_ready)
      fail($sformatf("ring_ready %b, model %b", ring_ready, model_ring_ready));
    if (ring_out_valid !== model_ring_out_valid)
      fail($sformatf("ring_out_valid %b, model %b (ring cycle %0d)", ring_out_valid, model_ring_out_valid, ring_cycle));
    if (ring_data_check && model_ring_out_valid && ring_out_data !== model_ring_out_data)
      fail($sformatf("ring_out_data %h, model %h (ring cycle %0d)", ring_out_data, model_ring_out_data, ring_cycle));
  endtask

  // Restart the neighbours after a core reset
  task automatic on_core_reset();
    for (int k = 0; k < 16; k++) begin
      item_t rebuilt [$];
      rebuilt = presented[k];
      foreach (source_queue[k][j])
        rebuilt.push_back(source_queue[k][j]);
      source_queue[k] = rebuilt;
      presented[k].delete();
      for (int q = 0; q < 64; q++) begin
        outstanding[k][q].delete();
        slots[k][q] = 2;
      end
      dropped_grants += grant_store[k].size();
      grant_store[k].delete();
      source_busy[k] = 1'b0;
    end
    for (int o = 0; o < 16; o++) begin
      if (xb_active[o])
        cut_packets++;
      xb_active[o] = 1'b0;
      return_queue[o].delete();
      last_end_cycle[o] = -1;
      for (int c = 0; c < 4; c++) begin
        avail_hdr[o][c] = 0;
        avail_data[o][c] = 0;
      end
    end
  endtask

  task automatic on_core_ready();
    first_ready_cycle = cycle;
    for (int o = 0; o < 16; o++) begin
      return_queue[o].delete();
      for (int c = 0; c < 4; c++)
        if (allot_hdr[o][c] > 0 || allot_data[o][c] > 0)
          give_credits(o, c, allot_hdr[o][c], allot_data[o][c]);
    end
  endtask

  // Grant at an ingress port
  task automatic take_grant(input int k);
    logic [5:0]  q;
    logic [39:0] handle;
    logic [63:0] desc;
    item_t       item;
    int          o;
    int          c;
    q = ing_gnt_queue[6*k +: 6];
    handle = ing_gnt_handle[40*k +: 40];
    if (outstanding[k][q].size() == 0)
      fail($sformatf("grant at ingress port %0d for queue %0d, which holds no descriptor", k, q));
    desc = outstanding[k][q].pop_front();
    if (desc[63:24] !== handle)
      fail($sformatf("grant at ingress port %0d queue %0d has handle %h, expected %h", k, q, handle, desc[63:24]));
    slots[k][q]++;
    foreach (presented[k][j])
      if (presented[k][j].desc[63:24] == handle) begin
        presented[k].delete(j);
        break;
      end
    item.queue = q;
    item.desc = desc;
    grant_store[k].push_back(item);
    if (grant_store[k].size() > 1)
      fail($sformatf("ingress port %0d holds two grants beyond the packet it sends", k));
    o = int'(q[5:2]);
    c = int'(q[1:0]);
    avail_hdr[o][c] -= int'(desc[11:8]);
    avail_data[o][c] -= int'(desc[23:12]);
    if (credit_check && (avail_hdr[o][c] < 0 || avail_data[o][c] < 0))
      fail($sformatf("credit counter of egress port %0d class %0d below zero (%0d, %0d)", o, c, avail_hdr[o][c], avail_data[o][c]));
    grants_to[o]++;
    grants_total++;
    grant_cycle_by_handle[handle] = cycle;
    if (o == log_output)
      grant_log.push_back(k);
    if (first_grant_cycle[o] < 0) begin
      logic all;
      first_grant_cycle[o] = cycle;
      all = 1'b1;
      for (int p = 0; p < 16; p++)
        if (first_grant_cycle[p] < 0)
          all = 1'b0;
      if (all && window_start < 0) begin
        window_start = cycle + 1;
        window_end = window_start + window_length - 1;
      end
    end
  endtask

  // Crossbar at one egress port
  task automatic crossbar_edge(input int o);
    int in;
    if (xb_sel_valid[o]) begin
      in = int'(xb_sel[4*o +: 4]);
      last_select_cycle[o] = cycle;
      if (!xb_active[o]) begin
        if (grant_store[in].size() == 0)
          fail($sformatf("egress port %0d selects ingress port %0d, which holds no grant", o, in));
        xb_item[o] = grant_store[in].pop_front();
        if (int'(xb_item[o].queue[5:2]) != o)
          fail($sformatf("egress port %0d selects ingress port %0d, whose grant is for egress port %0d", o, in, xb_item[o].queue[5:2]));
        xb_active[o] = 1'b1;
        xb_in[o] = in;
        xb_length[o] = int'(xb_item[o].desc[7:0]);
        xb_beats[o] = 0;
        if (measure_rematch[o] && last_end_cycle[o] >= 0) begin
          int latency;
          latency = cycle - last_end_cycle[o];
          rematch_count++;
          if (latency > rematch_worst)
            rematch_worst = latency;
        end
        last_end_cycle[o] = -1;
      end else if (in != xb_in[o])
        fail($sformatf("egress port %0d changed from ingress port %0d to %0d within a packet", o, xb_in[o], in));
      if (xb_beat_sent[o]) begin
        xb_beats[o]++;
        if (window_start >= 0 && cycle >= window_start && cycle <= window_end)
          window_beats++;
        if (xb_beats[o] == xb_length[o]) begin
          xb_active[o] = 1'b0;
          packets_sent++;
          last_end_cycle[o] = cycle;
          if (xb_item[o].desc[11:8] != 0 || xb_item[o].desc[23:12] != 0) begin
            credit_return_t r;
            r.class_index = xb_item[o].queue[1:0];
            r.hdr = 16'(xb_item[o].desc[11:8]);
            r.data = 24'(xb_item[o].desc[23:12]);
            r.due = 32'(cycle + random_range(return_delay_min, return_delay_max));
            return_queue[o].push_back(r);
          end
        end
      end
    end else begin
      if (xb_active[o])
        fail($sformatf("select of egress port %0d fell after %0d of %0d beats", o, xb_beats[o], xb_length[o]));
      if (xb_beat_sent[o])
        idle_beat_seen[o] = 1'b1;
    end
  endtask

  // Bookkeeping at each clk edge, on the values before the edge
  task automatic edge_bookkeeping();
    if (!rst_n && core_ready === 1'b1)
      fail("core_ready is high at an edge with rst_n low");
    if (core_ready !== 1'b1) begin
      if (ing_ready !== 16'h0 || ing_gnt_valid !== 16'h0 || xb_sel_valid !== 16'h0)
        fail($sformatf("a transfer completes at an edge in core reset (ready %h, grant %h, select %h)",
                       ing_ready, ing_gnt_valid, xb_sel_valid));
      if (core_up)
        on_core_reset();
      core_up = 1'b0;
      return;
    end
    core_up = 1'b1;

    for (int k = 0; k < 16; k++)
      if (ing_gnt_valid[k])
        take_grant(k);

    if (window_start >= 0 && cycle == window_start - 1)
      window_start_ns = $realtime;
    if (window_start >= 0 && cycle == window_end)
      window_end_ns = $realtime;
    for (int o = 0; o < 16; o++)
      crossbar_edge(o);
    for (int a = 0; a < 16; a++)
      for (int b = a + 1; b < 16; b++)
        if (xb_sel_valid[a] && xb_sel_valid[b] && xb_sel[4*a +: 4] == xb_sel[4*b +: 4])
          fail($sformatf("egress ports %0d and %0d both select ingress port %0d", a, b, xb_sel[4*a +: 4]));

    for (int o = 0; o < 16; o++)
      if (cr_valid[o]) begin
        int c;
        c = int'(cr_class[2*o +: 2]);
        if (return_queue[o].size() == 0 || int'(return_queue[o][0].class_index) != c)
          fail($sformatf("credit return at egress port %0d does not match its queue", o));
        avail_hdr[o][c] += int'(cr_hdr[4*o +: 4]);
        avail_data[o][c] += int'(cr_data[8*o +: 8]);
        return_queue[o][0].hdr = return_queue[o][0].hdr - 16'(cr_hdr[4*o +: 4]);
        return_queue[o][0].data = return_queue[o][0].data - 24'(cr_data[8*o +: 8]);
        if (return_queue[o][0].hdr == 0 && return_queue[o][0].data == 0)
          void'(return_queue[o].pop_front());
        if (cycle == first_ready_cycle)
          first_cycle_returns++;
      end

    for (int k = 0; k < 16; k++)
      if (ing_valid[k] && ing_ready[k]) begin
        item_t item;
        item = source_queue[k].pop_front();
        if (item.desc !== ing_desc[64*k +: 64])
          fail($sformatf("ingress port %0d source queue out of step", k));
        outstanding[k][item.queue].push_back(item.desc);
        presented[k].push_back(item);
        slots[k][item.queue]--;
        if (slots[k][item.queue] < 0 && !allow_violation[k])
          fail($sformatf("ingress port %0d presented a descriptor to a full queue", k));
        accept_cycle_by_handle[item.desc[63:24]] = cycle;
        source_busy[k] = 1'b0;
        if (cycle == first_ready_cycle)
          first_cycle_descriptors++;
      end

    if (cycle == first_ready_cycle)
      for (int o = 0; o < 16; o++)
        if (xb_beat_sent[o])
          first_cycle_beats++;
  endtask

  always @(posedge clk) begin
    if (!failed)
      edge_bookkeeping();
    cycle = cycle + 1;
  end

  // Check that ready and valid outputs fall with the reset
  always @(negedge rst_n) begin
    #0.001;
    if (core_ready !== 1'b0 || ing_ready !== 16'h0 || ing_gnt_valid !== 16'h0 || xb_sel_valid !== 16'h0)
      fail("ready and valid outputs did not fall as soon as rst_n fell");
  end

  always @(negedge ring_rst_n) begin
    ring_tx.delete();
    ring_abort_count++;
    #0.001;
    if (ring_ready !== 1'b0 || ring_out_valid !== 1'b0)
      fail("ring_ready and ring_out_valid did not fall as soon as ring_rst_n fell");
  end

  // Traffic generator
  task automatic generate_traffic();
    if (gen_mode == 0 || !drive_core_up)
      return;
    for (int k = 0; k < 16; k++)
      if (gen_in_mask[k] && source_queue[k].size() < gen_depth && random_pct() < gen_prob) begin
        int o;
        int c;
        int length;
        if (gen_mode == 1)
          o = (gen_multiplier * k + gen_shift) % 16;
        else begin
          o = random_range(0, 15);
          while (!gen_out_mask[o])
            o = random_range(0, 15);
        end
        c = random_range(0, 3);
        while (!gen_class_mask[c])
          c = random_range(0, 3);
        length = random_range(gen_length_min, gen_length_max);
        if (gen_zero_data && c == 1 && random_pct() < 50)
          add_packet(k, o, c, length, random_range(0, gen_hdr_max), 0);
        else
          add_packet(k, o, c, length, random_range(1, gen_hdr_max));
      end
  endtask

  // Drive the ingress ports
  task automatic drive_sources();
    for (int k = 0; k < 16; k++) begin
      logic  valid;
      item_t item;
      valid = 1'b0;
      item = '0;
      if (drive_core_up && source_enable[k] && source_queue[k].size() > 0) begin
        item = source_queue[k][0];
        if (source_busy[k])
          valid = 1'b1;
        else if ((slots[k][item.queue] > 0 || allow_violation[k]) &&
                 (source_gap_pct == 0 || random_pct() >= source_gap_pct))
          valid = 1'b1;
      end
      ing_valid[k] = valid;
      if (valid) begin
        ing_queue[6*k +: 6] = item.queue;
        ing_desc[64*k +: 64] = item.desc;
      end
      source_busy[k] = valid;
    end
  endtask

  // Drive the crossbar beats
  task automatic drive_crossbar();
    for (int o = 0; o < 16; o++) begin
      logic beat;
      beat = 1'b0;
      if (xb_sel_valid[o]) begin
        beat = 1'b1;
        if (stall_pct > 0 && random_pct() < stall_pct)
          beat = 1'b0;
        if (hold_beats[o])
          beat = 1'b0;
        if (hold_last[o] && remaining_now(o) == 1)
          beat = 1'b0;
      end else if (drive_core_up) begin
        if (idle_beat_pct > 0 && random_pct() < idle_beat_pct)
          beat = 1'b1;
        if (continuous_idle_beat[o])
          beat = 1'b1;
        if (force_idle_beat[o]) begin
          beat = 1'b1;
          force_idle_beat[o] = 1'b0;
        end
        if (beat_on_ready && o == 0 && cycle == first_ready_cycle)
          beat = 1'b1;
      end
      xb_beat_sent[o] = beat;
    end
  endtask

  // Drive the credit returns
  task automatic drive_returns();
    for (int o = 0; o < 16; o++) begin
      cr_valid[o] = 1'b0;
      if (drive_core_up && !hold_returns[o] && return_queue[o].size() > 0 &&
          int'(return_queue[o][0].due) <= cycle) begin
        credit_return_t r;
        r = return_queue[o][0];
        cr_valid[o] = 1'b1;
        cr_class[2*o +: 2] = r.class_index;
        cr_hdr[4*o +: 4] = r.hdr > 15 ? 4'd15 : 4'(r.hdr);
        cr_data[8*o +: 8] = r.data > 255 ? 8'd255 : 8'(r.data);
      end
    end
  endtask

  initial begin : core_driver
    forever begin
      @(posedge clk);
      #(0.3 * clk_period);
      if (!failed) begin
        if (compare_enable)
          compare_core();
        if (core_ready === 1'b1 && !drive_core_up)
          on_core_ready();
        drive_core_up = core_ready === 1'b1;
        generate_traffic();
        drive_sources();
        drive_crossbar();
        drive_returns();
      end
    end
  end

  // Ring bookkeeping at each ring_clk edge
  always @(posedge ring_clk) begin
    if (!failed) begin
      if (!ring_rst_n && ring_ready === 1'b1)
        fail("ring_ready is high at an edge with ring_rst_n low");
      if (ring_ready !== 1'b1) begin
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid is high at an edge in ring reset");
        rx_bytes.delete();
        ring_up = 1'b0;
      end else begin
        if (!ring_up)
          ring_ready_cycle = ring_cycle;
        ring_up = 1'b1;
        if (ring_in_valid && ring_tx.size() > 0) begin
          if (ring_tx[0] >= 256)
            tx_frame_cycle.push_back(ring_cycle);
          if (ring_first_transfer_cycle < 0)
            ring_first_transfer_cycle = ring_cycle;
          void'(ring_tx.pop_front());
        end
        if (ring_out_valid) begin
          if (rx_bytes.size() == 0)
            rx_start_cycle = ring_cycle;
          rx_bytes.push_back(ring_out_data);
          if (rx_bytes.size() == 7) begin
            logic [55:0] frame;
            for (int b = 0; b < 7; b++)
              frame[8*b +: 8] = rx_bytes[b];
            rx_frames.push_back(frame);
            rx_frame_cycle.push_back(rx_start_cycle);
            rx_bytes.delete();
          end
        end else if (rx_bytes.size() > 0) begin
          partial_frames.push_back(rx_bytes.size());
          rx_bytes.delete();
        end
      end
    end
    ring_cycle = ring_cycle + 1;
  end

  initial begin : ring_driver
    forever begin
      @(posedge ring_clk);
      #2.0;
      if (!failed) begin
        if (compare_enable)
          compare_ring();
        ring_in_valid = 1'b0;
        if (ring_ready === 1'b1 && ring_tx.size() > 0) begin
          if (ring_tx[0] < 0)
            void'(ring_tx.pop_front());
          else begin
            ring_in_valid = 1'b1;
            ring_in_data = 8'(ring_tx[0]);
          end
        end
      end
    end
  end

  // Queue a frame on the ring; a gap of -1 entries cuts it
  task automatic send_frame(input logic [7:0] node, input logic [7:0] command, input logic [7:0] address,
                            input logic [31:0] data, input int length = 7);
    logic [7:0] bytes [7];
    bytes[0] = node;
    bytes[1] = command;
    bytes[2] = address;
    bytes[3] = data[7:0];
    bytes[4] = data[15:8];
    bytes[5] = data[23:16];
    bytes[6] = data[31:24];
    for (int b = 0; b < length; b++)
      ring_tx.push_back(b == 0 ? 256 + int'(bytes[b]) : int'(bytes[b]));
    if (length < 7)
      ring_tx.push_back(-1);
  endtask

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic error, output logic lost);
    int          abort_mark;
    int          waited;
    logic [55:0] frame;
    abort_mark = ring_abort_count;
    read_data = 32'h0;
    error = 1'b0;
    lost = 1'b0;
    if (rx_frames.size() != 0)
      fail("a ring frame arrived that no access asked for");
    send_frame(8'h01, {7'b0, write}, address, data);
    waited = 0;
    while (rx_frames.size() == 0 && ring_abort_count == abort_mark) begin
      @(posedge ring_clk);
      #1.0;
      waited++;
      if (waited > 600)
        fail($sformatf("no ring response for %s of register %h", write ? "a write" : "a read", address));
    end
    if (rx_frames.size() == 0) begin
      lost = 1'b1;
      return;
    end
    frame = rx_frames.pop_front();
    void'(rx_frame_cycle.pop_front());
    if (frame[7:0] != 8'h01 || frame[15:11] != 5'b0 || !frame[9] || frame[8] != write || frame[23:16] != address)
      fail($sformatf("ring response %h does not answer %s of register %h", frame, write ? "a write" : "a read", address));
    error = frame[10];
    read_data = frame[55:24];
    if (write && read_data != data)
      fail($sformatf("ring response to a write of register %h carries %h instead of %h", address, read_data, data));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    logic        lost;
    ring_access(1'b1, address, data, read_data, error, lost);
    if (lost || error)
      fail($sformatf("write of register %h failed", address));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic error;
    logic lost;
    ring_access(1'b0, address, 32'h0, value, error, lost);
    if (lost || error)
      fail($sformatf("read of register %h failed", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  // Reset both domains and read the iteration count
  task automatic start_run();
    logic [31:0] capability;
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1.5;
    compare_enable = 1'b1;
    #200.0;
    ring_rst_n = 1'b1;
    #13.3;
    rst_n = 1'b1;
    while (core_ready !== 1'b1 || ring_ready !== 1'b1)
      step();
    ring_data_check = 1'b0;
    ring_read(8'h00, capability);
    ring_data_check = 1'b1;
    if (capability[15:8] != 8'd16 || capability[23:16] != 8'd4 || capability[31:24] != 8'd0 || capability[7:4] != 4'd0)
      fail($sformatf("CAPABILITY reads %h", capability));
    iterations = int'(capability[3:0]);
    if (iterations < 2 || iterations > 4)
      fail($sformatf("CAPABILITY gives %0d iterations, outside 2 to 4", iterations));
    model_iterations = iterations;
    $display("iterations %0d", iterations);
  endtask

  // Checks at the end of every run
  task automatic finish_run(input logic expect_voq_full = 1'b0, input logic expect_underflow = 1'b0);
    logic [31:0] value;
    gen_mode = 0;
    idle_beat_pct = 0;
    stall_pct = 0;
    for (int o = 0; o < 16; o++) begin
      hold_beats[o] = 1'b0;
      hold_last[o] = 1'b0;
      continuous_idle_beat[o] = 1'b0;
    end
    wait_drain();
    for (int k = 0; k < 16; k++)
      for (int q = 0; q < 64; q++)
        if (outstanding[k][q].size() != 0)
          fail($sformatf("ingress port %0d queue %0d still holds an ungranted descriptor", k, q));
    if (!expect_voq_full && model.voq_full_wait_cycles != 0)
      fail("a descriptor waited on a full queue");
    if (!expect_underflow && model.underflow_events != 0)
      fail("a credit counter was debited below zero");
    ring_read(8'h13, value);
    if (!expect_voq_full && value != 0)
      fail($sformatf("ERR_VOQ_FULL reads %h", value));
    ring_read(8'h12, value);
    if (!expect_underflow && value != 0)
      fail($sformatf("ERR_CREDIT_UNDERFLOW reads %h", value));
    ring_read(8'h11, value);
    ring_read(8'h10, value);
    wait_cycles(4);
    if (rx_frames.size() != 0)
      fail("a ring frame arrived that no access asked for");
    $display("cycles %0d, grants %0d, packets %0d, grants dropped and packets cut by reset %0d and %0d",
             cycle, grants_total, packets_sent, dropped_grants, cut_packets);
    $display("model: %0d matches dropped at commit, %0d cancelled", model.drop_count, model.cancel_count);
    $display("BENCH PASS");
    $finish;
  endtask

  // Sustained workload on a permutation
  task automatic run_workload();
    int max_length;
    int waited;
    logic [31:0] value;
    max_length = iterations + 14;
    ring_write(8'h01, 32'hF);
    for (int c = 0; c < 4; c++) begin
      ring_write(8'h04 + 8'(c), 32'd1);
      ring_write(8'h08 + 8'(c), 32'(4 * max_length));
    end
    ring_write(8'h02, 32'(iterations + 5));

    $display("workload: permutation of 16 flows, %0d to %0d beats, release distance %0d",
             iterations + 6, max_length, iterations + 5);
    gen_mode = 1;
    gen_multiplier = 5;
    gen_shift = 3;
    gen_length_min = iterations + 6;
    gen_length_max = max_length;
    gen_depth = 3;
    return_delay_min = 4;
    return_delay_max = 8;
    waited = 0;
    while (window_end < 0 || cycle <= window_end) begin
      step();
      waited++;
      if (waited > 20000)
        fail("the workload window did not close");
    end
    gen_mode = 0;
    wait_drain();

    $display("window from cycle %0d to %0d, %0d beats on 16 outputs", window_start, window_end, window_beats);
    $display("FIGURE xbar_utilization_pct %0.2f", 100.0 * real'(window_beats) / (16.0 * real'(window_length)));
    $display("FIGURE workload_start_ns %0.1f", window_start_ns);
    $display("FIGURE workload_end_ns %0.1f", window_end_ns);
    for (int o = 0; o < 16; o += 5) begin
      ring_read(8'h20 + 8'(o), value);
      if (value != 32'(grants_to[o]))
        fail($sformatf("PACKET_COUNT[%0d] reads %0d, %0d grants seen", o, value, grants_to[o]));
    end
    ring_read(8'h80 + 8'(4 * 3 + 1), value);
    $display("FIGURE iterations %0d", iterations);
  endtask

  // Rematch latency, uncontended and under the pattern of a dropped accept
  task automatic run_rematch();
    int a;
    int d;
    int x;
    int y;
    int c;
    int drops;
    int waited;
    ring_write(8'h04, 32'd1);
    ring_write(8'h08, 32'd64);

    // A younger round must not mask ingress port a while an older round holds a doomed accept (a, x)
    a = 1;
    d = 2;
    x = 5;
    y = 3;
    c = 4;
    $display("rematch: dropped accept pattern");
    hold_last[y] = 1'b1;
    add_packet(c, y, 0, 6);
    waited = 0;
    while (!(xb_sel_valid[y] && remaining_now(y) == 1)) begin
      step();
      if (++waited > 200)
        fail("the packet on the measured egress port did not start");
    end
    add_packet(a, y, 0, 8);
    wait_cycles(8);
    drops = model.drop_count;
    add_packet(d, x, 0, 8);
    step();
    add_packet(a, x, 0, 8);
    step();
    step();
    for (int o = 0; o < 16; o++)
      last_end_cycle[o] = -1;
    measure_rematch[y] = 1'b1;
    hold_last[y] = 1'b0;
    wait_drain();
    measure_rematch[y] = 1'b0;
    if (model.drop_count == drops)
      fail("the dropped accept pattern did not occur");
    $display("rematch under the pattern: %0d cycles, %0d matches dropped at commit", rematch_worst, model.drop_count - drops);
    if (rematch_count != 1)
      fail("the rematch of the measured egress port was not seen");

    // Uncontended flows with release on the last beat
    $display("rematch: 16 uncontended flows, release distance 0");
    for (int o = 0; o < 16; o++) begin
      last_end_cycle[o] = -1;
      measure_rematch[o] = 1'b1;
    end
    for (int j = 0; j < 4; j++)
      for (int k = 0; k < 16; k++)
        add_packet(k, (k + 7) % 16, 0, 8 + (j % 2) * 5);
    wait_drain();
    for (int o = 0; o < 16; o++)
      measure_rematch[o] = 1'b0;
    $display("rematch transitions measured: %0d", rematch_count);
    if (rematch_count < 40)
      fail("too few rematch transitions measured");
    $display("FIGURE rematch_cycles %0d", rematch_worst);
  endtask

  // Round-robin service on one output, then one-beat packets at the credit threshold
  task automatic run_contention();
    int expected;
    ring_write(8'h04, 32'd1);
    ring_write(8'h08, 32'd16);
    ring_write(8'h05, 32'd1);
    ring_write(8'h09, 32'd4);
    ring_write(8'h02, 32'(iterations + 5));

    $display("contention: six ingress ports on egress port 9");
    log_output = 9;
    grant_log.delete();
    for (int j = 0; j < 6; j++)
      for (int k = 0; k < 6; k++)
        add_packet(k, 9, 0, 4);
    wait_drain();
    if (grant_log.size() != 36)
      fail($sformatf("%0d grants on egress port 9, expected 36", grant_log.size()));
    for (int j = 1; j < grant_log.size(); j++) begin
      expected = (grant_log[j-1] + 1) % 6;
      if (grant_log[j] != expected)
        fail($sformatf("grant %0d on egress port 9 went to ingress port %0d, expected %0d in turn", j, grant_log[j], expected));
    end

    // Class 1 of egress port 5 holds exactly one packet's credits
    $display("contention: one-beat packets from eight ingress ports at the credit threshold");
    ring_write(8'h02, 32'd0);
    return_delay_min = 0;
    return_delay_max = 3;
    for (int j = 0; j < 4; j++)
      for (int k = 0; k < 8; k++)
        add_packet(k, 5, 1, 1, 1, 4);
    wait_drain();
    if (grants_to[5] != 32)
      fail($sformatf("%0d grants on egress port 5, expected 32", grants_to[5]));
    $display("matches dropped at commit so far: %0d", model.drop_count);
  endtask

  // Credits exhausted and returned, then overflow and underflow
  task automatic run_credits();
    logic [31:0] value;
    int waited;
    ring_write(8'h04, 32'd1);
    ring_write(8'h08, 32'd32);
    ring_write(8'h05, 32'd1);
    ring_write(8'h09, 32'd1);

    $display("credits: egress port 3 holds credits for three packets");
    hold_returns[3] = 1'b1;
    for (int j = 0; j < 3; j++) begin
      add_packet(0, 3, 0, 8, 1, 32);
      add_packet(1, 3, 0, 8, 1, 32);
    end
    wait_cycles(300);
    if (grants_to[3] != 3)
      fail($sformatf("%0d grants on egress port 3 without credits, expected 3", grants_to[3]));
    if (cycle - last_select_cycle[3] < 150)
      fail("egress port 3 kept selecting without credits");
    expect_register(8'h80 + 8'(4 * 3), 32'h0);
    ring_read(8'h30, value);
    if (value == 0)
      fail("CREDIT_STALL_COUNT[0] did not count");
    hold_returns[3] = 1'b0;
    wait_drain();
    if (grants_to[3] != 6)
      fail("egress port 3 did not resume after its credits returned");
    expect_register(8'h80 + 8'(4 * 3), {4'h0, 12'd3, 16'd96});

    $display("credits: overflow on egress port 9 class 2");
    give_credits(9, 2, 4200, 66000);
    waited = 0;
    while (return_queue[9].size() != 0) begin
      step();
      if (++waited > 1000)
        fail("the credit return did not finish");
    end
    wait_cycles(2);
    expect_register(8'h80 + 8'(4 * 9 + 2), {4'h0, 12'hFFF, 16'hFFFF});
    expect_register(8'h11, 32'h0000_0200);
    ring_write(8'h11, 32'h0000_0200);
    expect_register(8'h11, 32'h0);

    $display("credits: underflow on egress port 6 class 1");
    credit_check = 1'b0;
    hold_returns[6] = 1'b1;
    add_packet(4, 6, 1, 10, 5, 40);
    waited = 0;
    while (grants_to[6] == 0 || xb_active[6] || xb_sel_valid[6]) begin
      step();
      if (++waited > 300)
        fail("the packet beyond the credits was not sent");
    end
    expect_register(8'h12, 32'h0000_0040);
    expect_register(8'h80 + 8'(4 * 6 + 1), 32'h0);
    ring_write(8'h12, 32'h0000_FFFF);
    expect_register(8'h12, 32'h0);
    hold_returns[6] = 1'b0;
    wait_cycles(20);
    expect_register(8'h80 + 8'(4 * 6 + 1), {4'h0, 12'd5, 16'd40});
    credit_check = 1'b1;

    // The limit applies to the sum of a return and a debit in one cycle
    $display("credits: a return and a debit on one counter in one cycle");
    give_credits(10, 3, 4085, 65300);
    combined_return(9, 10, 3, 65515);
    expect_register(8'h80 + 8'(4 * 10 + 3), {4'h0, 12'd4090, 16'd65515});
    expect_register(8'h11, 32'h0);
    combined_return(9, 10, 3, 65535);
    expect_register(8'h80 + 8'(4 * 10 + 3), {4'h0, 12'd4095, 16'd65535});
    expect_register(8'h11, 32'h0000_0400);
    ring_write(8'h11, 32'h0000_0400);
  endtask

  // Send one packet and a return of 15 and 255 credits that meets its debit
  task automatic combined_return(input int k, input int o, input int c, input int data_after);
    int waited;
    waited = 0;
    while (return_queue[o].size() != 0) begin
      step();
      if (++waited > 1000)
        fail("the credit return did not finish");
    end
    hold_returns[o] = 1'b1;
    add_packet(k, o, c, 10, 10, 40);
    // A return taken in the cycle after the class choice reaches the counter
    // with the debit
    waited = 0;
    while (!model.commit_valid[k]) begin
      step();
      if (++waited > 200)
        fail("the packet for the combined return was not committed");
    end
    step();
    give_credits(o, c, 15, 255);
    hold_returns[o] = 1'b0;
    step();
    hold_returns[o] = 1'b1;
    wait_drain();
    return_queue[o].delete();
    hold_returns[o] = 1'b0;
    if (model.data_credit[o][c] != data_after)
      fail($sformatf("the model holds %0d data credits after the combined return, expected %0d",
                     model.data_credit[o][c], data_after));
  endtask

  // A descriptor to a full queue stalls its port until a grant frees a slot
  task automatic run_voq_full();
    logic [31:0] first;
    logic [31:0] second;
    int          grants_mark;
    ring_write(8'h01, 32'hE);
    $display("voq_full: ingress port 2 sends a third descriptor to a queue whose class is disabled");
    allow_violation[2] = 1'b1;
    for (int j = 0; j < 3; j++)
      add_packet(2, 4, 0, 5);
    add_packet(2, 5, 1, 5);
    add_packet(2, 6, 2, 5);
    for (int j = 0; j < 4; j++) begin
      add_packet(0, 8, 1, 6);
      add_packet(1, 9, 3, 6);
    end
    wait_cycles(60);
    if (ing_ready[2] !== 1'b0)
      fail("ing_ready of ingress port 2 is high with a full skid buffer");
    if (presented[2].size() != 4 || source_queue[2].size() != 1)
      fail($sformatf("ingress port 2 has %0d descriptors taken, expected 4", presented[2].size()));
    if (grants_to[5] != 0)
      fail("a descriptor behind the stalled one was granted");
    expect_register(8'h13, 32'h0000_0004);
    ring_read(8'h42, first);
    ring_read(8'h42, second);
    if (first == 0 || second <= first)
      fail($sformatf("VOQ_FULL_STALL_COUNT[2] reads %0d then %0d", first, second));
    ring_write(8'h01, 32'hF);
    wait_drain();
    ring_write(8'h13, 32'h0000_0004);
    expect_register(8'h13, 32'h0);
    allow_violation[2] = 1'b0;

    $display("voq_full: every ingress port stalls on a full queue");
    ring_write(8'h01, 32'hE);
    grants_mark = grants_total;
    for (int k = 0; k < 16; k++) begin
      allow_violation[k] = 1'b1;
      for (int j = 0; j < 3; j++)
        add_packet(k, (k + 2) % 16, 0, 3);
      add_packet(k, (k + 3) % 16, 1, 3);
      add_packet(k, (k + 4) % 16, 2, 3);
    end
    wait_cycles(40);
    if (ing_ready !== 16'h0)
      fail($sformatf("ing_ready reads %h with every skid buffer full", ing_ready));
    if (grants_total != grants_mark)
      fail("a descriptor behind a stalled one was granted");
    expect_register(8'h13, 32'h0000_FFFF);
    for (int k = 0; k < 16; k++) begin
      ring_read(8'h40 + 8'(k), first);
      if (first == 0)
        fail($sformatf("VOQ_FULL_STALL_COUNT[%0d] did not count", k));
    end
    ring_write(8'h01, 32'hF);
    wait_drain();
    for (int k = 0; k < 16; k++)
      allow_violation[k] = 1'b0;

    $display("voq_full: registers after a core reset");
    core_reset_pulse();
    expect_register(8'h13, 32'h0);
    for (int k = 0; k < 16; k++)
      expect_register(8'h40 + 8'(k), 32'h0);
    expect_register(8'h24, 32'h0);
    expect_register(8'h01, 32'hF);
  endtask

  // Reset the core alone at a random phase of the clock
  task automatic core_reset_pulse();
    int mark;
    mark = first_ready_cycle;
    @(posedge clk);
    #(0.01 * real'(random_range(2, 98)) * clk_period);
    rst_n = 1'b0;
    #(200.0 + 0.01 * real'(random_range(0, 1000)));
    rst_n = 1'b1;
    while (core_ready !== 1'b1 || first_ready_cycle == mark)
      step();
  endtask

  // Reset the core during a ring access, a delay after the request rises or
  // after the cycle that carries the access out begins
  task automatic core_reset_during_access(input logic write, input logic in_access_cycle, input real delay);
    logic [31:0] value;
    logic [31:0] after;
    logic        error;
    logic        lost;
    string       mark;

    // Set the old values
    if (write)
      ring_write(8'h02, 32'd0);
    else
      ring_write(8'h03, 32'h3C);

    // Run the access and the reset
    mark = in_access_cycle ? "into the cycle that carries out" : "after";
    fork
      ring_access(write, write ? 8'h02 : 8'h03, write ? 32'd9 : 32'd0, value, error, lost);
      begin
        if (in_access_cycle)
          @(posedge model.request_sync[1]);
        else
          @(posedge model.ring_request);
        #(delay);
        rst_n = 1'b0;
        #(200.0);
        rst_n = 1'b1;
      end
    join
    if (lost || error)
      fail($sformatf("the ring access with a core reset %0.2f ns %s it did not complete", delay, mark));

    // Wait for the reset to end and for any second response
    while (core_ready !== 1'b1)
      step();
    repeat (30)
      @(posedge ring_clk);
    if (rx_frames.size() != 0)
      fail($sformatf("the ring access with a core reset %0.2f ns %s it was answered twice", delay, mark));

    // Check the old or the new value, whole
    if (write) begin
      ring_read(8'h02, after);
      $display("core reset %0.2f ns %s a write request: RELEASE_DISTANCE reads %0d", delay, mark, after);
      if (after != 32'd9 && after != 32'd0)
        fail("the write during the core reset left a wrong value");
    end else begin
      $display("core reset %0.2f ns %s a read request: WAIT_LIMIT read %h", delay, mark, value);
      if (value != 32'h3C && value != 32'h100)
        fail("the read during the core reset returned a wrong value");
      expect_register(8'h03, 32'h100);
    end
  endtask

  // Core resets in mid-traffic, then at every phase of a ring access
  task automatic run_core_reset();
    real phases [8];
    logic [31:0] value;
    $display("core_reset: random traffic with three core resets");
    ring_write(8'h02, 32'd3);
    gen_mode = 2;
    gen_length_min = 1;
    gen_length_max = 16;
    gen_prob = 50;
    gen_depth = 3;
    stall_pct = 10;
    return_delay_min = 1;
    return_delay_max = 10;
    beat_on_ready = 1'b1;
    for (int r = 0; r < 3; r++) begin
      wait_cycles(random_range(250, 450));
      first_cycle_descriptors = 0;
      first_cycle_returns = 0;
      first_cycle_beats = 0;
      core_reset_pulse();
      wait_cycles(3);
      $display("core reset %0d ended at cycle %0d: %0d descriptors, %0d credit returns, %0d beats in its first cycle",
               r, first_ready_cycle, first_cycle_descriptors, first_cycle_returns, first_cycle_beats);
      if (first_cycle_descriptors == 0 || first_cycle_returns == 0 || first_cycle_beats == 0)
        fail("a transfer in the first cycle after the core reset was not taken");
    end
    wait_cycles(300);
    gen_mode = 0;
    stall_pct = 0;
    beat_on_ready = 1'b0;
    wait_drain();
    expect_register(8'h10, 32'h0000_0001);
    ring_write(8'h10, 32'h0000_FFFF);
    for (int o = 0; o < 16; o += 4)
      ring_read(8'h20 + 8'(o), value);
    for (int c = 0; c < 4; c++)
      ring_read(8'h30 + 8'(c), value);
    for (int o = 0; o < 16; o += 5)
      expect_register(8'h80 + 8'(4 * o + o % 4), {4'h0, 12'(allot_hdr[o][o % 4]), 16'(allot_data[o][o % 4])});

    // Reset delays after the ring request rises
    phases[0] = 0.4;
    phases[1] = 1.7;
    phases[2] = 2.9;
    phases[3] = 4.2;
    phases[4] = 12.0;
    phases[5] = 24.0;
    phases[6] = 33.0;
    phases[7] = 60.0;
    for (int p = 0; p < 8; p++)
      core_reset_during_access(p % 2 == 1, 1'b0, phases[p]);

    // Reset early and late in the cycle that carries the access out
    $display("core_reset: core resets in the cycle that carries out an access");
    for (int p = 0; p < 4; p++)
      core_reset_during_access(p % 2 == 1, 1'b1, (p < 2 ? 0.1 : 0.9) * clk_period);
    ring_request_in_flight();
  endtask

  // A request that arrives while an access waits for the core is dropped
  task automatic ring_request_in_flight();
    logic [31:0] value;
    logic error;
    logic lost;
    ring_write(8'h02, 32'd0);
    ring_write(8'h03, 32'h3C);
    $display("core_reset: a second request while the first waits for the core reset to end");
    fork
      ring_access(1'b0, 8'h03, 32'h0, value, error, lost);
      begin
        #1.0;
        send_frame(8'h01, 8'h01, 8'h02, 32'd5);
      end
      begin
        @(posedge model.ring_request);
        #0.5;
        rst_n = 1'b0;
        #(200.0);
        rst_n = 1'b1;
      end
    join
    if (lost || error || value != 32'h100)
      fail($sformatf("the access held by the core reset read %h", value));
    repeat (40)
      @(posedge ring_clk);
    if (rx_frames.size() != 0)
      fail("the request sent while another was in flight was answered");
    expect_register(8'h02, 32'd0);
  endtask

  // Reset the ring node in the cycle that carries out an access, a delay
  // after that cycle begins
  task automatic ring_reset_during_access(input logic write, input real delay);
    logic [31:0] value;
    logic [31:0] after;
    logic        error;
    logic        lost;

    // Run the access and the reset
    fork
      begin
        ring_access(write, write ? 8'h04 : 8'h03, 32'h008, value, error, lost);
        if (!lost)
          fail("a ring access cut by the ring reset was answered");
      end
      begin
        @(posedge model.request_sync[1]);
        #(delay);
        ring_rst_n = 1'b0;
        #(200.0);
        ring_rst_n = 1'b1;
      end
    join
    while (ring_ready !== 1'b1)
      step();

    // Check the old or the new value, whole
    if (write) begin
      ring_read(8'h04, after);
      $display("ring reset %0.2f ns into the cycle that carries out a write: HDR_THRESHOLD[0] reads %h", delay, after);
      if (after != 32'h00F && after != 32'h008)
        fail("the write during the ring reset left a wrong value");
      ring_write(8'h04, 32'h00F);
    end else begin
      $display("ring reset %0.2f ns into the cycle that carries out a read: no response", delay);
      expect_register(8'h03, 32'h50);
    end
  endtask

  // Ring reset alone in mid-traffic
  task automatic run_ring_reset();
    logic [31:0] value;
    logic error;
    logic lost;
    ring_write(8'h02, 32'd6);
    ring_write(8'h03, 32'h50);
    ring_write(8'h01, 32'hF);
    gen_mode = 2;
    gen_length_min = 1;
    gen_length_max = 20;
    gen_prob = 40;
    gen_depth = 2;
    stall_pct = 5;
    return_delay_min = 1;
    return_delay_max = 6;
    wait_cycles(200);

    $display("ring_reset: ring reset with a read in flight");
    fork
      begin
        ring_access(1'b0, 8'h02, 32'h0, value, error, lost);
        if (!lost)
          fail("a ring access in flight during the ring reset was answered");
      end
      begin
        @(posedge model.ring_request);
        #(5.0 + 0.01 * real'(random_range(0, 900)));
        ring_rst_n = 1'b0;
      end
    join
    ring_first_transfer_cycle = -1;
    fork
      begin
        #(200.0 + 0.01 * real'(random_range(0, 1000)));
        ring_rst_n = 1'b1;
      end
      begin
        #1.0;
        ring_access(1'b0, 8'h02, 32'h0, value, error, lost);
      end
    join
    if (lost || error || value != 32'd6)
      fail($sformatf("the first ring access after the ring reset read %h", value));
    if (ring_first_transfer_cycle != ring_ready_cycle)
      fail($sformatf("the first byte went at ring cycle %0d, ring_ready rose at %0d", ring_first_transfer_cycle, ring_ready_cycle));
    expect_register(8'h03, 32'h50);
    expect_register(8'h01, 32'hF);

    $display("ring_reset: ring reset during a response");
    fork
      begin
        ring_access(1'b0, 8'h03, 32'h0, value, error, lost);
        if (!lost)
          fail("a response cut by the ring reset arrived whole");
      end
      begin
        @(posedge model.out_valid_q);
        #(25.0);
        ring_rst_n = 1'b0;
        #(200.0 + 0.01 * real'(random_range(0, 1000)));
        ring_rst_n = 1'b1;
      end
    join
    while (ring_ready !== 1'b1)
      step();
    expect_register(8'h03, 32'h50);
    expect_register(8'h02, 32'd6);

    $display("ring_reset: ring resets in the cycle that carries out an access");
    for (int p = 0; p < 4; p++)
      ring_reset_during_access(p % 2 == 0, (p < 2 ? 0.1 : 0.9) * clk_period);
    expect_register(8'h04, 32'h00F);
    ring_read(8'h20, value);
    wait_cycles(200);
  endtask

  function automatic logic [32:0] reset_value(input logic [7:0] address);
    if (address == 8'h00)
      return {1'b1, 8'h00, 8'd4, 8'd16, 4'h0, 4'(iterations)};
    if (address == 8'h01)
      return {1'b1, 32'hF};
    if (address == 8'h02)
      return {1'b1, 32'h0};
    if (address == 8'h03)
      return {1'b1, 32'h100};
    if (address >= 8'h04 && address <= 8'h07)
      return {1'b1, 32'hF};
    if (address >= 8'h08 && address <= 8'h0B)
      return {1'b1, 32'hFFF};
    if ((address >= 8'h10 && address <= 8'h13) || (address >= 8'h20 && address <= 8'h33) ||
        (address >= 8'h40 && address <= 8'h4F) || (address >= 8'h80 && address <= 8'hBF))
      return {1'b1, 32'h0};
    return {1'b0, 32'h0};
  endfunction

  // Register map through the ring
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] masks [12];
    logic error;
    logic lost;
    int frame_mark;
    int unmapped [10];

    $display("registers: reset values");
    for (int a = 0; a < 256; a++) begin
      logic [32:0] expected;
      expected = reset_value(8'(a));
      if (expected[32]) begin
        ring_read(8'(a), value);
        if (value !== expected[31:0])
          fail($sformatf("register %h reads %h after reset, expected %h", a, value, expected[31:0]));
      end
    end

    $display("registers: unmapped addresses");
    unmapped = '{8'h0C, 8'h0F, 8'h14, 8'h1F, 8'h34, 8'h3F, 8'h50, 8'h7F, 8'hC0, 8'hFF};
    foreach (unmapped[j]) begin
      ring_access(1'b0, 8'(unmapped[j]), 32'h0, value, error, lost);
      if (!error || value != 0)
        fail($sformatf("read of unmapped register %h gave %h, error %b", unmapped[j], value, error));
    end
    foreach (unmapped[j]) if (j % 3 == 0) begin
      ring_access(1'b1, 8'(unmapped[j]), 32'hDEAD_BEEF, value, error, lost);
      if (!error)
        fail($sformatf("write of unmapped register %h gave no error", unmapped[j]));
    end

    $display("registers: configuration registers");
    masks = '{32'h0, 32'hF, 32'hFF, 32'h3FF, 32'hFFF, 32'hFFF, 32'hFFF, 32'hFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF};
    for (int a = 1; a < 12; a++) begin
      ring_write(8'(a), 32'hFFFF_FFFF);
      expect_register(8'(a), masks[a]);
      ring_write(8'(a), 32'hA5C3_5A3C);
      expect_register(8'(a), 32'hA5C3_5A3C & masks[a]);
    end
    ring_write(8'h01, 32'hF);
    ring_write(8'h02, 32'd2);
    ring_write(8'h03, 32'h100);
    for (int c = 0; c < 4; c++) begin
      ring_write(8'h04 + 8'(c), 32'd1);
      ring_write(8'h08 + 8'(c), 32'd64);
    end

    $display("registers: read-only registers");
    ring_access(1'b1, 8'h00, 32'hFFFF_FFFF, value, error, lost);
    if (!error)
      fail("write of CAPABILITY gave no error");
    expect_register(8'h00, reset_value(8'h00));
    ring_access(1'b1, 8'h80, 32'h1234_5678, value, error, lost);
    if (!error)
      fail("write of CREDITS[0][0] gave no error");
    ring_access(1'b1, 8'hBF, 32'h0FFF_FFFF, value, error, lost);
    if (!error)
      fail("write of CREDITS[15][3] gave no error");
    expect_register(8'h80, 32'h0);
    expect_register(8'hBF, 32'h0);

    $display("registers: packet and stall counters");
    for (int o = 0; o < 3; o++)
      give_credits(o, 0, 16, 1024);
    for (int k = 0; k < 3; k++)
      for (int j = 0; j <= 2 - k; j++)
        add_packet(k, k, 0, 4);
    wait_drain();
    for (int o = 0; o < 3; o++)
      expect_register(8'h20 + 8'(o), 32'(3 - o));
    expect_register(8'h80, {4'h0, 12'd16, 16'd1024});
    ring_write(8'h20, 32'h1234);
    expect_register(8'h20, 32'h0);
    expect_register(8'h21, 32'h2);

    add_packet(3, 12, 2, 2);
    wait_cycles(20);
    ring_read(8'h32, value);
    if (value == 0)
      fail("CREDIT_STALL_COUNT[2] did not count");
    ring_write(8'h32, 32'hFFFF_FFFF);
    ring_read(8'h32, value);
    $display("CREDIT_STALL_COUNT[2] reads %0d after its clear", value);
    give_credits(12, 2, 16, 64);
    wait_drain();
    for (int a = 8'h20; a <= 8'h4F; a++)
      if (a < 8'h34 || a >= 8'h40)
        ring_write(8'(a), 32'h0101_0101 * 32'(a));
    for (int a = 8'h20; a <= 8'h4F; a += 5)
      if (a < 8'h34 || a >= 8'h40)
        expect_register(8'(a), 32'h0);

    $display("registers: error flags");
    force_idle_beat[1] = 1'b1;
    force_idle_beat[7] = 1'b1;
    wait_cycles(3);
    expect_register(8'h10, 32'h82);
    ring_write(8'h10, 32'h2);
    expect_register(8'h10, 32'h80);
    continuous_idle_beat[7] = 1'b1;
    ring_write(8'h10, 32'h80);
    expect_register(8'h10, 32'h80);
    continuous_idle_beat[7] = 1'b0;
    wait_cycles(2);
    ring_write(8'h10, 32'h80);
    expect_register(8'h10, 32'h0);
    for (int a = 8'h11; a <= 8'h13; a++) begin
      ring_write(8'(a), 32'hFFFF_FFFF);
      expect_register(8'(a), 32'h0);
    end

    // An idle beat sets its flag one cycle later, so a beat one cycle before the
    // clearing write, or in its cycle, is kept
    clear_with_beat(2, 0);
    expect_register(8'h10, 32'h4);
    ring_write(8'h10, 32'h4);
    expect_register(8'h10, 32'h0);
    clear_with_beat(2, 1);
    expect_register(8'h10, 32'h4);
    ring_write(8'h10, 32'h4);
    expect_register(8'h10, 32'h0);

    $display("registers: frames for other nodes");
    frame_mark = tx_frame_cycle.size();
    send_frame(8'h05, 8'h00, 8'h02, 32'h1122_3344);
    send_frame(8'hFF, 8'h03, 8'h10, 32'hCAFE_F00D);
    send_frame(8'h00, 8'h01, 8'h01, 32'h0000_0000);
    repeat (30)
      @(posedge ring_clk);
    if (rx_frames.size() != 3)
      fail($sformatf("%0d frames for other nodes came back, expected 3", rx_frames.size()));
    for (int j = 0; j < 3; j++) begin
      logic [55:0] frame;
      int          start;
      frame = rx_frames.pop_front();
      start = rx_frame_cycle.pop_front();
      if (start != tx_frame_cycle[frame_mark + j] + 1)
        fail($sformatf("frame %0d for another node came back after %0d ring cycles", j, start - tx_frame_cycle[frame_mark + j]));
      if (j == 0 && frame != {32'h1122_3344, 8'h02, 8'h00, 8'h05})
        fail($sformatf("frame for node 05 came back as %h", frame));
    end

    // A response to this node is dropped and a cut request is not carried out
    send_frame(8'h01, 8'h03, 8'h02, 32'h0000_0077);
    send_frame(8'h01, 8'h01, 8'h02, 32'h0000_0055, 5);
    send_frame(8'h07, 8'h00, 8'h02, 32'h0000_0055, 3);
    repeat (40)
      @(posedge ring_clk);
    if (rx_frames.size() != 0)
      fail("a response or a cut request to this node was answered or forwarded");
    if (partial_frames.size() != 1 || partial_frames[0] != 3)
      fail("the cut frame for another node was not forwarded as far as it came");
    partial_frames.delete();
    expect_register(8'h02, 32'd2);

    // A response waits while a frame for another node passes
    send_frame(8'h01, 8'h00, 8'h02, 32'h0);
    @(posedge model.core_ack);
    send_frame(8'h0A, 8'h00, 8'h66, 32'h8765_4321);
    repeat (40)
      @(posedge ring_clk);
    if (rx_frames.size() != 2 || rx_frames[0] != {32'h8765_4321, 8'h66, 8'h00, 8'h0A} ||
        rx_frames[1] != {32'd2, 8'h02, 8'h02, 8'h01})
      fail("the response did not wait for the frame passing through");
    rx_frames.delete();
    rx_frame_cycle.delete();

    // Bytes that arrive while the response is sent are discarded
    fork
      ring_access(1'b0, 8'h02, 32'h0, value, error, lost);
      begin
        @(posedge model.response_active);
        send_frame(8'h06, 8'h00, 8'h55, 32'h1234_5678);
      end
    join
    if (lost || error || value != 32'd2)
      fail("the read with a frame behind its response failed");
    repeat (20)
      @(posedge ring_clk);
    $display("bytes forwarded after the response: %0d", partial_frames.size() > 0 ? partial_frames[0] : 0);
    if (partial_frames.size() != 1 || rx_frames.size() != 0)
      fail("the frame that arrived during the response was not cut");
    partial_frames.delete();

    // A frame for another node right before a request
    send_frame(8'h09, 8'h00, 8'h44, 32'h0BAD_CAFE);
    send_frame(8'h01, 8'h00, 8'h02, 32'h0);
    repeat (40)
      @(posedge ring_clk);
    if (rx_frames.size() != 2 || rx_frames[0] != {32'h0BAD_CAFE, 8'h44, 8'h00, 8'h09} ||
        rx_frames[1] != {32'd2, 8'h02, 8'h02, 8'h01})
      fail("a forwarded frame and the response behind it came back wrong");
    rx_frames.delete();
    rx_frame_cycle.delete();
  endtask

  // Write a one to a bit of ERR_IDLE_BEAT, with one idle beat on that port in the
  // cycle before the write takes effect (offset 0) or in its cycle (offset 1)
  task automatic clear_with_beat(input int o, input int offset);
    int waited;
    fork
      ring_write(8'h10, 32'(1 << o));
      begin
        waited = 0;
        while (!model.request_sync[0]) begin
          step();
          if (++waited > 200)
            fail("the ring request did not arrive");
        end
        if (offset > 0)
          wait_cycles(offset);
        force_idle_beat[o] = 1'b1;
        $display("idle beat on egress port %0d in cycle %0d, clearing write at the end of cycle %0d",
                 o, cycle, cycle + 1 - offset);
      end
    join
  endtask

  // Idle beats are ignored and flagged
  task automatic run_idle_beat();
    logic [31:0] value;
    $display("idle_beat: random traffic with beats on idle outputs");
    gen_mode = 2;
    gen_length_min = 1;
    gen_length_max = 12;
    gen_prob = 40;
    gen_depth = 2;
    idle_beat_pct = 30;
    return_delay_min = 1;
    return_delay_max = 5;
    wait_cycles(1500);
    gen_mode = 0;
    idle_beat_pct = 0;
    wait_drain();
    ring_read(8'h10, value);
    if (value[15:0] !== idle_beat_seen)
      fail($sformatf("ERR_IDLE_BEAT reads %h, beats on idle outputs seen %h", value, idle_beat_seen));
    ring_write(8'h10, 32'hFFFF);
    expect_register(8'h10, 32'h0);
  endtask

  // Release distance beyond the packets, then mixed lengths back to back
  task automatic run_long_distance();
    $display("long_distance: release distance 20, packets of 1 to 8 beats");
    ring_write(8'h02, 32'd20);
    for (int j = 0; j < 4; j++) begin
      add_packet(0, 7, 0, 1);
      add_packet(0, 9, 1, 1);
      add_packet(0, 11, 2, 1);
    end
    gen_mode = 2;
    gen_length_min = 1;
    gen_length_max = 8;
    gen_prob = 50;
    gen_depth = 2;
    stall_pct = 10;
    return_delay_min = 1;
    return_delay_max = 6;
    wait_cycles(1000);
    gen_mode = 0;
    wait_drain();
    stall_pct = 0;

    $display("long_distance: release distance %0d, mixed lengths back to back", iterations + 5);
    ring_write(8'h02, 32'(iterations + 5));
    gen_mode = 1;
    gen_multiplier = 1;
    gen_shift = 3;
    gen_length_min = 1;
    gen_length_max = 40;
    gen_prob = 100;
    gen_depth = 3;
    wait_cycles(1200);
    gen_mode = 0;
    wait_drain();

    // A long packet waits as the pending match behind one of 40 beats. The
    // distance leaves it pending for a few cycles before it becomes active.
    $display("long_distance: packets of 128 to 255 beats behind packets of 40, distance %0d", iterations + 10);
    ring_write(8'h02, 32'(iterations + 10));
    for (int k = 0; k < 16; k++) begin
      add_packet(k, (k + 3) % 16, 0, 40);
      add_packet(k, (k + 3) % 16, 0, k == 0 ? 255 : random_range(128, 254));
    end
    wait_drain();
  endtask

  // Waiting limit for queue pairs that two steady flows hide, then a cancelled match
  task automatic run_waiting();
    int          bound;
    int          length;
    int          flows_end;
    int          waited;
    int          cancels;
    int          reservations;
    logic [39:0] cross_handles [$];
    logic [31:0] credits_before;
    logic [31:0] credits_after;
    int          grants_before;

    length = 20;
    ring_write(8'h03, 32'd8);
    ring_write(8'h02, 32'(iterations + 5));

    // The watch pointer can take 16 cycles and one packet to reach the pair, which then
    // waits WAIT_LIMIT cycles. Another reservation can hold for two packets, and the
    // reserved ports are free after at most two more packets and one pipeline.
    bound = 8 + 16 + 6 * length + 4 * (iterations + 6);
    $display("waiting: flows 0->0 and 1->1 of %0d beats, WAIT_LIMIT 8, bound %0d cycles", length, bound);
    gen_mode = 1;
    gen_multiplier = 1;
    gen_shift = 0;
    gen_length_min = length;
    gen_length_max = length;
    gen_class_mask = 4'h1;
    gen_depth = 2;
    gen_in_mask = 16'h0001;
    wait_cycles(length / 2);
    gen_in_mask = 16'h0003;
    reservations = model.reserve_count;
    for (int r = 0; r < 3; r++) begin
      // Stall output 1 for half a packet so that the flows run out of phase
      wait_cycles(60);
      hold_beats[1] = 1'b1;
      wait_cycles(length / 2);
      hold_beats[1] = 1'b0;
      wait_cycles(80);
      add_packet(0, 1, 1, 4);
      cross_handles.push_back(source_queue[0][source_queue[0].size()-1].desc[63:24]);
      add_packet(1, 0, 1, 4);
      cross_handles.push_back(source_queue[1][source_queue[1].size()-1].desc[63:24]);
    end
    waited = 0;
    while (cross_handles.size() != 6 || !grant_cycle_by_handle.exists(cross_handles[4]) ||
           !grant_cycle_by_handle.exists(cross_handles[5])) begin
      step();
      if (++waited > 2000)
        fail("a crossing pair was not served while the flows ran");
    end
    wait_cycles(40);
    gen_mode = 0;
    gen_class_mask = 4'hF;
    gen_in_mask = 16'hFFFF;
    flows_end = cycle;
    $display("reservations made while the flows ran: %0d", model.reserve_count - reservations);
    if (model.reserve_count == reservations)
      fail("no queue pair was reserved");
    wait_drain();
    foreach (cross_handles[j]) begin
      int wait_time;
      wait_time = grant_cycle_by_handle[cross_handles[j]] - accept_cycle_by_handle[cross_handles[j]];
      $display("crossing pair %0d granted %0d cycles after its descriptor", j, wait_time);
      if (wait_time > bound)
        fail($sformatf("a crossing pair waited %0d cycles, more than %0d", wait_time, bound));
      if (grant_cycle_by_handle[cross_handles[j]] > flows_end)
        fail("a crossing pair was served only after the flows ended");
    end

    // Disable class 1 while a match of it is in flight
    $display("waiting: class disabled between request and class choice");
    ring_write(8'h02, 32'd0);
    hold_last[8] = 1'b1;
    add_packet(9, 8, 0, 6);
    waited = 0;
    while (!(xb_sel_valid[8] && remaining_now(8) == 1)) begin
      step();
      if (++waited > 200)
        fail("the packet ahead of the cancel case did not start");
    end
    add_packet(10, 8, 1, 4);
    wait_cycles(8);
    ring_read(8'h80 + 8'(4 * 8 + 1), credits_before);
    cancels = model.cancel_count;
    grants_before = grants_to[8];
    fork
      ring_write(8'h01, 32'hD);
      begin
        // Let the last beat go 1.5 cycles before the ring node raises its
        // request, one ring cycle after it takes byte 5. The release then
        // reaches the matcher one or two cycles before the request reaches clk.
        wait (model.frame_position == 6);
        #(10.0 - 1.5 * clk_period);
        hold_last[8] = 1'b0;
      end
    join
    wait_cycles(30);
    if (model.cancel_count != cancels + 1)
      fail("the class change did not fall between request and class choice");
    if (grants_to[8] != grants_before || outstanding[10][{4'd8, 2'd1}].size() != 1)
      fail("the cancelled match was granted");
    ring_read(8'h80 + 8'(4 * 8 + 1), credits_after);
    if (credits_after != credits_before)
      fail("the cancelled match debited credits");
    add_packet(10, 12, 0, 4);
    add_packet(11, 8, 0, 4);
    wait_cycles(40);
    if (outstanding[10][{4'd12, 2'd0}].size() != 0 || outstanding[11][{4'd8, 2'd0}].size() != 0 ||
        source_queue[10].size() != 0 || source_queue[11].size() != 0)
      fail("the ports of the cancelled match were not freed");
    ring_write(8'h01, 32'hF);
    wait_drain();

    // A pair that waits longer than its count can hold
    $display("waiting: a pair waits 1100 cycles behind a stalled packet");
    ring_write(8'h03, 32'h3FF);
    hold_beats[7] = 1'b1;
    add_packet(0, 7, 0, 4);
    wait_cycles(20);
    add_packet(1, 7, 0, 4);
    wait_cycles(1100);
    if (grants_to[7] != 1)
      fail("egress port 7 was granted while its packet stalled");
    hold_beats[7] = 1'b0;
    wait_drain();
  endtask

  // Random mixed traffic
  task automatic run_random();
    ring_write(8'h02, 32'd4);
    for (int c = 0; c < 4; c++) begin
      ring_write(8'h04 + 8'(c), 32'd3);
      ring_write(8'h08 + 8'(c), 32'd96);
    end

    // Set each class pointer, then offer classes that it must skip to reach
    $display("random: class choice from every pointer position, on every queue pair");
    for (int shift = 0; shift < 16; shift++)
      for (int round = 0; round < 16; round++) begin
        int pointer;
        int offsets;
        pointer = round / 4;
        offsets = round % 4 == 0 ? 4'b1000 : round % 4 == 1 ? 4'b0100 : round % 4 == 2 ? 4'b1100 : 4'b0010;
        for (int k = 0; k < 16; k++)
          add_packet(k, (k + shift) % 16, (pointer + 3) % 4, 2, 1, 8);
        wait_drain();
        for (int k = 0; k < 16; k++)
          for (int j = 0; j < 4; j++)
            if (offsets[j])
              add_packet(k, (k + shift) % 16, (pointer + j) % 4, 2, 1, 8);
        wait_drain();
      end

    // Raise one class's threshold past every counter, so each of its queues waits
    for (int c = 0; c < 4; c++) begin
      int grants_before;
      int waited;
      $display("random: class %0d not eligible on any egress port", c);
      ring_write(8'h04 + 8'(c), 32'hFFF);
      grants_before = grants_total;
      for (int k = 0; k < 16; k++)
        for (int o = 0; o < 16; o++)
          add_packet(k, o, c, 1);
      waited = 0;
      while (!(source_queue[0].size() == 0 && presented[0].size() == 16)) begin
        step();
        if (++waited > 200)
          fail("the descriptors of the ineligible class were not taken");
      end
      wait_cycles(3 * iterations + 20);
      if (grants_total != grants_before)
        fail($sformatf("class %0d was granted while its threshold exceeds every counter", c));
      ring_write(8'h04 + 8'(c), 32'd3);
      wait_drain();
    end

    $display("random: mixed traffic");
    gen_mode = 2;
    gen_length_min = 1;
    gen_length_max = 24;
    gen_hdr_max = 3;
    gen_prob = 30;
    gen_depth = 3;
    stall_pct = 15;
    idle_beat_pct = 5;
    source_gap_pct = 20;
    return_delay_min = 1;
    return_delay_max = 12;
    gen_zero_data = 1'b1;
    for (int epoch = 0; epoch < 6; epoch++) begin
      int raised;
      wait_cycles(500);
      ring_write(8'h02, 32'(random_range(0, 12)));
      ring_write(8'h01, 32'(random_range(1, 15)));
      ring_write(8'h03, 32'(random_range(0, 64)));

      // Raise one data threshold above the allotment for a while
      raised = random_range(0, 3);
      ring_write(8'h08 + 8'(raised), 32'd2000);
      wait_cycles(random_range(20, 120));
      ring_write(8'h08 + 8'(raised), 32'd96);
    end
    ring_write(8'h01, 32'hF);
    gen_zero_data = 1'b0;
    gen_mode = 0;
    wait_drain();
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 32'h1;

    for (int k = 0; k < 16; k++) begin
      source_enable[k] = 1'b1;
      allow_violation[k] = 1'b0;
      source_busy[k] = 1'b0;
      for (int q = 0; q < 64; q++)
        slots[k][q] = 2;
    end
    for (int o = 0; o < 16; o++) begin
      xb_active[o] = 1'b0;
      xb_in[o] = 0;
      xb_length[o] = 0;
      xb_beats[o] = 0;
      hold_beats[o] = 1'b0;
      hold_last[o] = 1'b0;
      force_idle_beat[o] = 1'b0;
      continuous_idle_beat[o] = 1'b0;
      hold_returns[o] = 1'b0;
      measure_rematch[o] = 1'b0;
      last_end_cycle[o] = -1;
      first_grant_cycle[o] = -1;
      last_select_cycle[o] = 0;
      grants_to[o] = 0;
      for (int c = 0; c < 4; c++) begin
        allot_hdr[o][c] = 64;
        allot_data[o][c] = 8192;
        avail_hdr[o][c] = 0;
        avail_data[o][c] = 0;
      end
    end

    // Allotments that a run needs from the first cycle on
    if (test_name == "contention") begin
      for (int c = 0; c < 4; c++) begin
        allot_hdr[5][c] = 0;
        allot_data[5][c] = 0;
      end
      allot_hdr[5][1] = 1;
      allot_data[5][1] = 4;
    end else if (test_name == "credits") begin
      for (int o = 0; o < 16; o++)
        for (int c = 0; c < 4; c++) begin
          allot_hdr[o][c] = 0;
          allot_data[o][c] = 0;
        end
      allot_hdr[3][0] = 3;
      allot_data[3][0] = 96;
      allot_hdr[6][1] = 2;
      allot_data[6][1] = 8;
    end else if (test_name == "registers") begin
      for (int o = 0; o < 16; o++)
        for (int c = 0; c < 4; c++) begin
          allot_hdr[o][c] = 0;
          allot_data[o][c] = 0;
        end
    end else if (test_name == "workload" || test_name == "rematch") begin
      for (int o = 0; o < 16; o++)
        for (int c = 0; c < 4; c++) begin
          allot_hdr[o][c] = 32;
          allot_data[o][c] = 2048;
        end
    end else if (test_name == "random") begin
      // Leave about two packets of credit, so that every debit and return shows in eligibility
      for (int o = 0; o < 16; o++)
        for (int c = 0; c < 4; c++) begin
          allot_hdr[o][c] = 5;
          allot_data[o][c] = 200;
        end
    end

    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    start_run();
    case (test_name)
      "workload":      run_workload();
      "rematch":       run_rematch();
      "contention":    run_contention();
      "credits":       run_credits();
      "voq_full":      run_voq_full();
      "core_reset":    run_core_reset();
      "ring_reset":    run_ring_reset();
      "registers":     run_registers();
      "idle_beat":     run_idle_beat();
      "long_distance": run_long_distance();
      "waiting":       run_waiting();
      "random":        run_random();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run(test_name == "voq_full", test_name == "credits");
  end

endmodule
