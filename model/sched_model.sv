// Scheduler reference model

module sched_model (
  input  logic          clk,
  input  logic          rst_n,
  input  int            iterations,
  output logic          core_ready,
  input  logic [15:0]   ing_valid,
  output logic [15:0]   ing_ready,
  input  logic [95:0]   ing_queue,
  input  logic [1023:0] ing_desc,
  output logic [15:0]   ing_gnt_valid,
  output logic [95:0]   ing_gnt_queue,
  output logic [639:0]  ing_gnt_handle,
  output logic [63:0]   xb_sel,
  output logic [15:0]   xb_sel_valid,
  input  logic [15:0]   xb_beat_sent,
  input  logic [15:0]   cr_valid,
  input  logic [31:0]   cr_class,
  input  logic [63:0]   cr_hdr,
  input  logic [127:0]  cr_data,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  output logic          ring_ready,
  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic [7:0]    ring_out_data
);

  localparam int MaxIterations = 4;
  localparam logic [7:0] NodeAddress = 8'h01;

  // Reset synchronizers
  // The ready and valid outputs take the reset as soon as it falls, and the
  // logic at the next edge, from a third rank without an asynchronous clear.
  // An access decided in the cycle in which the reset falls is carried out.
  logic [1:0] core_reset_sync = 2'b11;
  logic [1:0] ring_reset_sync = 2'b11;
  logic [1:0] handshake_reset_sync = 2'b11;
  logic       core_port_reset = 1'b1;
  logic       ring_port_reset = 1'b1;
  logic       core_reset = 1'b1;
  logic       ring_reset = 1'b1;
  logic       handshake_reset = 1'b1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      core_reset_sync <= 2'b11;
      core_port_reset <= 1'b1;
    end else begin
      core_reset_sync <= {core_reset_sync[0], 1'b0};
      core_port_reset <= core_reset_sync[1];
    end

  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n) begin
      ring_reset_sync <= 2'b11;
      ring_port_reset <= 1'b1;
    end else begin
      ring_reset_sync <= {ring_reset_sync[0], 1'b0};
      ring_port_reset <= ring_reset_sync[1];
    end

  always @(posedge clk or negedge ring_rst_n)
    if (!ring_rst_n)
      handshake_reset_sync <= 2'b11;
    else
      handshake_reset_sync <= {handshake_reset_sync[0], 1'b0};

  // Sample the second ranks
  always @(posedge clk) begin
    core_reset <= core_reset_sync[1];
    handshake_reset <= handshake_reset_sync[1];
  end

  always @(posedge ring_clk)
    ring_reset <= ring_reset_sync[1];

  // Ingress state
  logic [63:0] voq_entry [16][64][2];
  int          voq_count [16][64];
  logic [5:0]  skid_queue [16][2];
  logic [63:0] skid_desc [16][2];
  int          skid_count [16];
  logic [1:0]  class_pointer [16][16];
  logic        commit_valid [16];
  logic [3:0]  commit_out [16];
  logic        issue_valid [16];
  logic [3:0]  issue_out [16];
  logic [1:0]  issue_class [16];
  logic [63:0] issue_desc [16];
  logic        late_valid [16];
  logic [3:0]  late_out [16];
  logic [1:0]  late_class [16];
  logic [63:0] late_desc [16];
  logic [15:0] cancel_in_late;
  logic [15:0] cancel_out_late;
  logic [15:0] release_in_late;
  logic [15:0] release_out_late;
  logic        grant_valid [16];
  logic [5:0]  grant_queue [16];
  logic [39:0] grant_handle [16];

  // Matcher state, stage s holds the round that does iteration s this cycle
  logic        in_busy [16];
  logic        out_busy [16];
  logic [15:0] round_request [MaxIterations+1][16];
  int          round_match [MaxIterations+1][16];
  logic        round_first [MaxIterations+1][16];
  logic [15:0] history_in [MaxIterations];
  logic [15:0] history_out [MaxIterations];
  logic [3:0]  grant_pointer [16];
  logic [3:0]  accept_pointer [16];

  // Waiting limit
  logic [3:0]  watch_pointer [16];
  int          wait_count [16];
  logic        reserve_valid;
  logic [3:0]  reserve_in;
  logic [3:0]  reserve_out;
  logic [3:0]  reserve_pointer;

  // Egress state
  logic        active_valid [16];
  logic [3:0]  active_in [16];
  int          active_remaining [16];
  logic        active_released [16];
  logic        pending_valid [16];
  logic [3:0]  pending_in [16];
  int          pending_length [16];

  // Credit counters
  int          hdr_credit [16][4];
  int          data_credit [16][4];
  logic        return_valid [16];
  int          return_class [16];
  int          return_hdr [16];
  int          return_data [16];
  logic        eligible [16][4];

  // Register map
  logic [3:0]  class_enable;
  logic [7:0]  release_distance;
  logic [9:0]  wait_limit;
  logic [11:0] hdr_threshold [4];
  logic [15:0] data_threshold [4];
  logic [15:0] err_idle_beat;
  logic [15:0] idle_beat_taken;
  logic [3:0]  credit_wait_taken;
  logic [15:0] overflow_taken;
  logic [15:0] underflow_taken;
  logic [15:0] voq_full_wait_taken;
  logic [15:0] err_credit_overflow;
  logic [15:0] err_credit_underflow;
  logic [15:0] err_voq_full;
  logic [31:0] packet_count [16];
  logic [31:0] credit_stall_count [4];
  logic [31:0] voq_full_stall_count [16];

  // Figures the testbench watches
  int          cancel_count = 0;
  int          drop_count = 0;
  int          reserve_count = 0;
  int          voq_full_wait_cycles = 0;
  int          underflow_events = 0;
  int          overflow_events = 0;
  int          access_count = 0;
  int          model_errors = 0;

  // Registered outputs, gated below
  logic [15:0]  ready_q;
  logic [15:0]  grant_valid_q;
  logic [95:0]  grant_queue_q;
  logic [639:0] grant_handle_q;
  logic [15:0]  select_valid_q;
  logic [63:0]  select_q;

  assign core_ready = !core_port_reset;
  assign ing_ready = ready_q & {16{!core_port_reset}};
  assign ing_gnt_valid = grant_valid_q & {16{!core_port_reset}};
  assign ing_gnt_queue = grant_queue_q;
  assign ing_gnt_handle = grant_handle_q;
  assign xb_sel_valid = select_valid_q & {16{!core_port_reset}};
  assign xb_sel = select_q;

  // Register handshake, core half
  logic [1:0]  request_sync = 2'b00;
  logic        core_ack = 1'b0;
  logic [31:0] core_read_data = 32'h0;
  logic        core_error = 1'b0;

  // Register handshake, ring half
  logic        ring_request = 1'b0;
  logic        ring_write = 1'b0;
  logic [7:0]  ring_address = 8'h0;
  logic [31:0] ring_write_data = 32'h0;
  logic [1:0]  ack_sync = 2'b00;

  function automatic int active_iterations();
    if (iterations < 2)
      return 2;
    if (iterations > MaxIterations)
      return MaxIterations;
    return iterations;
  endfunction

  // Read a register: {error, value}
  function automatic logic [32:0] register_read(input logic [7:0] address);
    logic [31:0] value;
    logic        error;
    value = 32'h0;
    error = 1'b0;
    if (address == 8'h00)
      value = {8'h00, 8'd4, 8'd16, 4'h0, 4'(active_iterations())};
    else if (address == 8'h01)
      value = {28'h0, class_enable};
    else if (address == 8'h02)
      value = {24'h0, release_distance};
    else if (address == 8'h03)
      value = {22'h0, wait_limit};
    else if (address >= 8'h04 && address <= 8'h07)
      value = {20'h0, hdr_threshold[address[1:0]]};
    else if (address >= 8'h08 && address <= 8'h0B)
      value = {16'h0, data_threshold[address[1:0]]};
    else if (address == 8'h10)
      value = {16'h0, err_idle_beat};
    else if (address == 8'h11)
      value = {16'h0, err_credit_overflow};
    else if (address == 8'h12)
      value = {16'h0, err_credit_underflow};
    else if (address == 8'h13)
      value = {16'h0, err_voq_full};
    else if (address >= 8'h20 && address <= 8'h2F)
      value = packet_count[address[3:0]];
    else if (address >= 8'h30 && address <= 8'h33)
      value = credit_stall_count[address[1:0]];
    else if (address >= 8'h40 && address <= 8'h4F)
      value = voq_full_stall_count[address[3:0]];
    else if (address >= 8'h80 && address <= 8'hBF)
      value = {4'h0, 12'(hdr_credit[address[5:2]][address[1:0]]),
               16'(data_credit[address[5:2]][address[1:0]])};
    else
      error = 1'b1;
    return {error, value};
  endfunction

  function automatic logic register_writable(input logic [7:0] address);
    return (address >= 8'h01 && address <= 8'h0B) ||
           (address >= 8'h10 && address <= 8'h13) ||
           (address >= 8'h20 && address <= 8'h33) ||
           (address >= 8'h40 && address <= 8'h4F);
  endfunction

  // Clear the core state
  task automatic reset_core();
    for (int i = 0; i < 16; i++) begin
      for (int q = 0; q < 64; q++) begin
        voq_count[i][q] = 0;
        voq_entry[i][q][0] = 64'h0;
        voq_entry[i][q][1] = 64'h0;
      end
      skid_count[i] = 0;
      for (int o = 0; o < 16; o++)
        class_pointer[i][o] = 2'd0;
      commit_valid[i] = 1'b0;
      commit_out[i] = 4'd0;
      issue_valid[i] = 1'b0;
      issue_out[i] = 4'd0;
      issue_class[i] = 2'd0;
      issue_desc[i] = 64'h0;
      late_valid[i] = 1'b0;
      late_out[i] = 4'd0;
      late_class[i] = 2'd0;
      late_desc[i] = 64'h0;
      grant_valid[i] = 1'b0;
      grant_queue[i] = 6'd0;
      grant_handle[i] = 40'h0;
      in_busy[i] = 1'b0;
      out_busy[i] = 1'b0;
      grant_pointer[i] = 4'd0;
      accept_pointer[i] = 4'd0;
      watch_pointer[i] = 4'd0;
      wait_count[i] = 0;
      active_valid[i] = 1'b0;
      active_in[i] = 4'd0;
      active_remaining[i] = 0;
      active_released[i] = 1'b0;
      pending_valid[i] = 1'b0;
      pending_in[i] = 4'd0;
      pending_length[i] = 0;
      for (int c = 0; c < 4; c++) begin
        hdr_credit[i][c] = 0;
        data_credit[i][c] = 0;
        eligible[i][c] = 1'b0;
      end
      return_valid[i] = 1'b0;
      return_class[i] = 0;
      return_hdr[i] = 0;
      return_data[i] = 0;
      packet_count[i] = 32'h0;
      voq_full_stall_count[i] = 32'h0;
    end
    for (int s = 0; s <= MaxIterations; s++)
      for (int i = 0; i < 16; i++) begin
        round_request[s][i] = 16'h0;
        round_match[s][i] = -1;
        round_first[s][i] = 1'b0;
      end
    for (int k = 0; k < MaxIterations; k++) begin
      history_in[k] = 16'h0;
      history_out[k] = 16'h0;
    end
    reserve_valid = 1'b0;
    reserve_in = 4'd0;
    reserve_out = 4'd0;
    reserve_pointer = 4'd0;
    class_enable = 4'hF;
    release_distance = 8'h00;
    wait_limit = 10'h100;
    for (int c = 0; c < 4; c++) begin
      hdr_threshold[c] = 12'h00F;
      data_threshold[c] = 16'h0FFF;
      credit_stall_count[c] = 32'h0;
    end
    err_idle_beat = 16'h0;
    idle_beat_taken = 16'h0;
    credit_wait_taken = 4'h0;
    overflow_taken = 16'h0;
    underflow_taken = 16'h0;
    voq_full_wait_taken = 16'h0;
    cancel_in_late = 16'h0;
    cancel_out_late = 16'h0;
    release_in_late = 16'h0;
    release_out_late = 16'h0;
    err_credit_overflow = 16'h0;
    err_credit_underflow = 16'h0;
    err_voq_full = 16'h0;
  endtask

  // Advance the core by one cycle
  task automatic core_cycle(input logic access, input logic access_write,
                            input logic [7:0] access_address, input logic [31:0] access_data);
    int          n;
    logic [15:0] want [16];
    logic [3:0]  credit_wait;
    logic [15:0] idle_beat;
    logic [15:0] last_beat;
    logic [15:0] release_out;
    logic [15:0] release_in;
    logic [15:0] holding;
    logic [3:0]  holding_in [16];
    int          remaining_after [16];
    logic [15:0] candidate_valid;
    logic [3:0]  candidate_in [16];
    int          candidate_length [16];
    logic [15:0] debit_valid;
    logic [1:0]  debit_class [16];
    int          debit_hdr [16];
    int          debit_data [16];
    logic [15:0] granted;
    logic [15:0] next_grant_valid;
    logic [5:0]  next_grant_queue [16];
    logic [39:0] next_grant_handle [16];
    logic [15:0] cancel_in;
    logic [15:0] cancel_out;
    logic [15:0] pop_valid;
    logic [5:0]  pop_queue [16];
    logic [15:0] next_issue_valid;
    logic [3:0]  next_issue_out [16];
    logic [1:0]  next_issue_class [16];
    logic [63:0] next_issue_desc [16];
    logic [15:0] write_valid;
    logic [15:0] voq_full_wait;
    int          commit_to [16];
    logic [15:0] commit_in_mask;
    logic [15:0] commit_out_mask;
    logic [15:0] new_request [16];
    logic [15:0] overdue;
    logic [15:0] overflow;
    logic [15:0] underflow;
    logic        next_eligible [16][4];

    n = active_iterations();

    // Form the wants and the credit waits
    credit_wait = 4'h0;
    for (int i = 0; i < 16; i++) begin
      want[i] = 16'h0;
      for (int o = 0; o < 16; o++)
        for (int c = 0; c < 4; c++)
          if (voq_count[i][o*4+c] > 0 && class_enable[c]) begin
            if (eligible[o][c])
              want[i][o] = 1'b1;
            else
              credit_wait[c] = 1'b1;
          end
    end

    // Count beats and decide releases
    idle_beat = 16'h0;
    last_beat = 16'h0;
    release_out = 16'h0;
    release_in = 16'h0;
    holding = 16'h0;
    for (int o = 0; o < 16; o++) begin
      idle_beat[o] = xb_beat_sent[o] && !active_valid[o];
      remaining_after[o] = active_valid[o] ? active_remaining[o] - (xb_beat_sent[o] ? 1 : 0) : 0;
      last_beat[o] = active_valid[o] && remaining_after[o] == 0;
      if (active_valid[o] && !active_released[o] && remaining_after[o] <= int'(release_distance)) begin
        release_out[o] = 1'b1;
        release_in[active_in[o]] = 1'b1;
      end
      holding[o] = active_valid[o];
      holding_in[o] = active_in[o];
    end

    // Take the issued descriptors: debit, count and grant
    candidate_valid = 16'h0;
    debit_valid = 16'h0;
    granted = 16'h0;
    next_grant_valid = 16'h0;
    for (int o = 0; o < 16; o++) begin
      candidate_in[o] = 4'd0;
      candidate_length[o] = 0;
      debit_class[o] = 2'd0;
      debit_hdr[o] = 0;
      debit_data[o] = 0;
    end
    // The grant is shown in cycle N+4; the read data is registered once
    // more, so the debit and the pending match follow in cycle N+4 too
    for (int i = 0; i < 16; i++) begin
      next_grant_queue[i] = grant_queue[i];
      next_grant_handle[i] = grant_handle[i];
      if (late_valid[i]) begin
        int o;
        o = int'(late_out[i]);
        if (candidate_valid[o] || pending_valid[o]) begin
          $display("MODEL ERROR: second pending match on egress port %0d", o);
          model_errors++;
        end
        candidate_valid[o] = 1'b1;
        candidate_in[o] = 4'(i);
        candidate_length[o] = int'(late_desc[i][7:0]);
        debit_valid[o] = 1'b1;
        debit_class[o] = late_class[i];
        debit_hdr[o] = int'(late_desc[i][11:8]);
        debit_data[o] = int'(late_desc[i][23:12]);
        granted[o] = 1'b1;
      end
      if (issue_valid[i]) begin
        next_grant_valid[i] = 1'b1;
        next_grant_queue[i] = {issue_out[i], issue_class[i]};
        next_grant_handle[i] = issue_desc[i][63:24];
      end
    end

    // Activate pending matches and count down the active ones
    for (int o = 0; o < 16; o++) begin
      logic       have;
      logic [3:0] match_in;
      int         match_length;
      logic       blocked;
      have = pending_valid[o] || candidate_valid[o];
      match_in = pending_valid[o] ? pending_in[o] : candidate_in[o];
      match_length = pending_valid[o] ? pending_length[o] : candidate_length[o];
      blocked = 1'b0;
      // Another egress port blocks the input until the cycle after its last beat
      for (int other = 0; other < 16; other++)
        if (other != o && holding[other] && holding_in[other] == match_in)
          blocked = 1'b1;
      if (have && (!active_valid[o] || last_beat[o]) && !blocked) begin
        active_valid[o] = 1'b1;
        active_in[o] = match_in;
        active_remaining[o] = match_length;
        active_released[o] = 1'b0;
        pending_valid[o] = 1'b0;
      end else begin
        if (active_valid[o] && remaining_after[o] == 0)
          active_valid[o] = 1'b0;
        else begin
          active_remaining[o] = remaining_after[o];
          active_released[o] = active_released[o] || release_out[o];
        end
        if (have) begin
          pending_valid[o] = 1'b1;
          pending_in[o] = match_in;
          pending_length[o] = match_length;
        end
      end
    end

    // Choose the class of each committed match, or cancel it
    cancel_in = 16'h0;
    cancel_out = 16'h0;
    pop_valid = 16'h0;
    next_issue_valid = 16'h0;
    for (int i = 0; i < 16; i++) begin
      pop_queue[i] = 6'd0;
      next_issue_out[i] = 4'd0;
      next_issue_class[i] = 2'd0;
      next_issue_desc[i] = 64'h0;
      if (commit_valid[i]) begin
        int   o;
        logic found;
        int   chosen;
        o = int'(commit_out[i]);
        found = 1'b0;
        chosen = 0;
        for (int k = 0; k < 4; k++) begin
          int c;
          c = (int'(class_pointer[i][o]) + k) % 4;
          if (!found && voq_count[i][o*4+c] > 0 && class_enable[c] && eligible[o][c]) begin
            found = 1'b1;
            chosen = c;
          end
        end
        if (found) begin
          pop_valid[i] = 1'b1;
          pop_queue[i] = 6'(o*4 + chosen);
          class_pointer[i][o] = 2'((chosen + 1) % 4);
          next_issue_valid[i] = 1'b1;
          next_issue_out[i] = 4'(o);
          next_issue_class[i] = 2'(chosen);
          next_issue_desc[i] = voq_entry[i][o*4+chosen][0];
        end else begin
          cancel_in[i] = 1'b1;
          cancel_out[o] = 1'b1;
          cancel_count++;
        end
      end
    end

    // Write the oldest skid entry into its queue, against the occupancy at the start of the cycle
    write_valid = 16'h0;
    voq_full_wait = 16'h0;
    for (int i = 0; i < 16; i++) begin
      logic [5:0] q;
      q = skid_queue[i][0];
      if (skid_count[i] > 0) begin
        if (voq_count[i][q] < 2)
          write_valid[i] = 1'b1;
        else
          voq_full_wait[i] = 1'b1;
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (pop_valid[i]) begin
        voq_entry[i][pop_queue[i]][0] = voq_entry[i][pop_queue[i]][1];
        voq_count[i][pop_queue[i]]--;
      end
      if (write_valid[i]) begin
        logic [5:0] q;
        q = skid_queue[i][0];
        voq_entry[i][q][voq_count[i][q]] = skid_desc[i][0];
        voq_count[i][q]++;
        skid_queue[i][0] = skid_queue[i][1];
        skid_desc[i][0] = skid_desc[i][1];
        skid_count[i]--;
      end
      if (ing_valid[i] && ready_q[i] && !core_port_reset) begin
        skid_queue[i][skid_count[i]] = ing_queue[6*i +: 6];
        skid_desc[i][skid_count[i]] = ing_desc[64*i +: 64];
        skid_count[i]++;
      end
      if (voq_full_wait[i])
        voq_full_wait_cycles++;
    end

    // Run one iteration in every stage, with the pointers of this cycle
    for (int s = 1; s <= n; s++) begin
      int   grant_to [16];
      logic [15:0] out_matched;
      out_matched = 16'h0;
      for (int i = 0; i < 16; i++)
        if (round_match[s][i] >= 0)
          out_matched[round_match[s][i]] = 1'b1;
      for (int o = 0; o < 16; o++) begin
        grant_to[o] = -1;
        if (!out_matched[o])
          for (int k = 0; k < 16; k++) begin
            int i;
            i = (int'(grant_pointer[o]) + k) % 16;
            if (grant_to[o] < 0 && round_match[s][i] < 0 && round_request[s][i][o])
              grant_to[o] = i;
          end
      end
      for (int i = 0; i < 16; i++)
        if (round_match[s][i] < 0)
          for (int k = 0; k < 16; k++) begin
            int o;
            o = (int'(accept_pointer[i]) + k) % 16;
            if (round_match[s][i] < 0 && grant_to[o] == i) begin
              round_match[s][i] = o;
              round_first[s][i] = (s == 1);
            end
          end
    end

    // Check the last stage's matches and commit them
    commit_in_mask = 16'h0;
    commit_out_mask = 16'h0;
    for (int i = 0; i < 16; i++) begin
      int o;
      commit_to[i] = -1;
      o = round_match[n][i];
      if (o >= 0) begin
        logic ok;
        ok = !in_busy[i] && !out_busy[o];
        for (int k = 0; k < n; k++)
          if (history_in[k][i] || history_out[k][o])
            ok = 1'b0;
        if (ok) begin
          commit_to[i] = o;
          commit_in_mask[i] = 1'b1;
          commit_out_mask[o] = 1'b1;
        end else
          drop_count++;
      end
    end
    for (int i = 0; i < 16; i++)
      if (commit_to[i] >= 0 && round_first[n][i]) begin
        grant_pointer[commit_to[i]] = 4'((i + 1) % 16);
        accept_pointer[i] = 4'((commit_to[i] + 1) % 16);
      end

    // Form the request matrix of the new round
    for (int i = 0; i < 16; i++) begin
      new_request[i] = 16'h0;
      for (int o = 0; o < 16; o++) begin
        logic allowed;
        allowed = !reserve_valid ||
                  (4'(i) == reserve_in && 4'(o) == reserve_out) ||
                  (4'(i) != reserve_in && 4'(o) != reserve_out);
        new_request[i][o] = want[i][o] && !in_busy[i] && !out_busy[o] && allowed;
      end
    end

    // Update the waiting limit and the reservation
    overdue = 16'h0;
    for (int i = 0; i < 16; i++) begin
      int w;
      w = int'(watch_pointer[i]);
      overdue[i] = want[i][w] && wait_count[i] >= int'(wait_limit);
    end
    if (reserve_valid) begin
      if (commit_to[reserve_in] == int'(reserve_out) || !want[reserve_in][reserve_out])
        reserve_valid = 1'b0;
    end else begin
      logic found;
      found = 1'b0;
      for (int k = 0; k < 16; k++) begin
        int i;
        i = (int'(reserve_pointer) + k) % 16;
        if (!found && overdue[i]) begin
          found = 1'b1;
          reserve_valid = 1'b1;
          reserve_count++;
          reserve_in = 4'(i);
          reserve_out = watch_pointer[i];
          reserve_pointer = 4'((i + 1) % 16);
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      int w;
      w = int'(watch_pointer[i]);
      if (!want[i][w] || commit_to[i] == w) begin
        watch_pointer[i] = 4'((w + 1) % 16);
        wait_count[i] = 0;
      end else if (wait_count[i] < 1023)
        wait_count[i]++;
    end

    // Shift the rounds and the commit history
    for (int s = MaxIterations; s >= 2; s--)
      for (int i = 0; i < 16; i++) begin
        round_request[s][i] = round_request[s-1][i];
        round_match[s][i] = round_match[s-1][i];
        round_first[s][i] = round_first[s-1][i];
      end
    for (int i = 0; i < 16; i++) begin
      round_request[1][i] = new_request[i];
      round_match[1][i] = -1;
      round_first[1][i] = 1'b0;
    end
    for (int k = MaxIterations - 1; k >= 1; k--) begin
      history_in[k] = history_in[k-1];
      history_out[k] = history_out[k-1];
    end
    history_in[0] = commit_in_mask;
    history_out[0] = commit_out_mask;

    // Free and hold ports, a release one cycle after its decision
    for (int p = 0; p < 16; p++) begin
      if ((release_in_late[p] || cancel_in_late[p]) && commit_in_mask[p]) begin
        $display("MODEL ERROR: ingress port %0d freed and committed at one edge", p);
        model_errors++;
      end
      if ((release_out_late[p] || cancel_out_late[p]) && commit_out_mask[p]) begin
        $display("MODEL ERROR: egress port %0d freed and committed at one edge", p);
        model_errors++;
      end
      in_busy[p] = (in_busy[p] && !release_in_late[p] && !cancel_in_late[p]) || commit_in_mask[p];
      out_busy[p] = (out_busy[p] && !release_out_late[p] && !cancel_out_late[p]) || commit_out_mask[p];
    end
    release_in_late = release_in;
    release_out_late = release_out;

    // A cancel frees its ports one cycle after the class choice
    cancel_in_late = cancel_in;
    cancel_out_late = cancel_out;

    // Move the pipeline registers
    for (int i = 0; i < 16; i++) begin
      commit_valid[i] = commit_in_mask[i];
      commit_out[i] = commit_in_mask[i] ? 4'(commit_to[i]) : 4'd0;
      late_valid[i] = issue_valid[i];
      late_out[i] = issue_out[i];
      late_class[i] = issue_class[i];
      late_desc[i] = issue_desc[i];
      issue_valid[i] = next_issue_valid[i];
      issue_out[i] = next_issue_out[i];
      issue_class[i] = next_issue_class[i];
      issue_desc[i] = next_issue_desc[i];
      grant_valid[i] = next_grant_valid[i];
      grant_queue[i] = next_grant_queue[i];
      grant_handle[i] = next_grant_handle[i];
    end

    // Return and debit credits, then flag eligibility from this cycle's counters
    overflow = 16'h0;
    underflow = 16'h0;
    for (int o = 0; o < 16; o++)
      for (int c = 0; c < 4; c++) begin
        int h;
        int d;
        next_eligible[o][c] = hdr_credit[o][c] >= int'(hdr_threshold[c]) &&
                              data_credit[o][c] >= int'(data_threshold[c]);
        h = hdr_credit[o][c];
        d = data_credit[o][c];
        if (return_valid[o] && return_class[o] == c) begin
          h += return_hdr[o];
          d += return_data[o];
        end
        if (debit_valid[o] && int'(debit_class[o]) == c) begin
          h -= debit_hdr[o];
          d -= debit_data[o];
        end
        if (h > 4095) begin
          h = 4095;
          overflow[o] = 1'b1;
        end
        if (d > 65535) begin
          d = 65535;
          overflow[o] = 1'b1;
        end
        if (h < 0) begin
          h = 0;
          underflow[o] = 1'b1;
        end
        if (d < 0) begin
          d = 0;
          underflow[o] = 1'b1;
        end
        hdr_credit[o][c] = h;
        data_credit[o][c] = d;
      end
    for (int o = 0; o < 16; o++)
      for (int c = 0; c < 4; c++)
        eligible[o][c] = next_eligible[o][c];

    // Take this cycle's returns, to be added in the next cycle
    for (int o = 0; o < 16; o++) begin
      return_valid[o] = cr_valid[o];
      return_class[o] = int'(cr_class[2*o +: 2]);
      return_hdr[o] = int'(cr_hdr[4*o +: 4]);
      return_data[o] = int'(cr_data[8*o +: 8]);
    end
    if (overflow != 16'h0)
      overflow_events++;
    if (underflow != 16'h0)
      underflow_events++;

    // Count events, then apply a register write at the same edge
    for (int o = 0; o < 16; o++)
      if (granted[o])
        packet_count[o] = packet_count[o] + 32'd1;
    // Stall events are counted one cycle after the stall
    for (int c = 0; c < 4; c++)
      if (credit_wait_taken[c])
        credit_stall_count[c] = credit_stall_count[c] + 32'd1;
    for (int i = 0; i < 16; i++)
      if (voq_full_wait_taken[i])
        voq_full_stall_count[i] = voq_full_stall_count[i] + 32'd1;
    if (access && access_write) begin
      if (access_address == 8'h01)
        class_enable = access_data[3:0];
      else if (access_address == 8'h02)
        release_distance = access_data[7:0];
      else if (access_address == 8'h03)
        wait_limit = access_data[9:0];
      else if (access_address >= 8'h04 && access_address <= 8'h07)
        hdr_threshold[access_address[1:0]] = access_data[11:0];
      else if (access_address >= 8'h08 && access_address <= 8'h0B)
        data_threshold[access_address[1:0]] = access_data[15:0];
      else if (access_address == 8'h10)
        err_idle_beat = err_idle_beat & ~access_data[15:0];
      else if (access_address == 8'h11)
        err_credit_overflow = err_credit_overflow & ~access_data[15:0];
      else if (access_address == 8'h12)
        err_credit_underflow = err_credit_underflow & ~access_data[15:0];
      else if (access_address == 8'h13)
        err_voq_full = err_voq_full & ~access_data[15:0];
      else if (access_address >= 8'h20 && access_address <= 8'h2F)
        packet_count[access_address[3:0]] = 32'h0;
      else if (access_address >= 8'h30 && access_address <= 8'h33)
        credit_stall_count[access_address[1:0]] = 32'h0;
      else if (access_address >= 8'h40 && access_address <= 8'h4F)
        voq_full_stall_count[access_address[3:0]] = 32'h0;
    end
    // An idle beat sets its flag at the end of the cycle after it
    err_idle_beat = err_idle_beat | idle_beat_taken;
    idle_beat_taken = idle_beat;
    err_credit_overflow = err_credit_overflow | overflow_taken;
    err_credit_underflow = err_credit_underflow | underflow_taken;
    overflow_taken = overflow;
    underflow_taken = underflow;
    err_voq_full = err_voq_full | voq_full_wait_taken;
    credit_wait_taken = credit_wait;
    voq_full_wait_taken = voq_full_wait;
  endtask

  // Pack the registered outputs
  task automatic pack_outputs();
    for (int i = 0; i < 16; i++) begin
      ready_q[i] = skid_count[i] < 2;
      grant_valid_q[i] = grant_valid[i];
      grant_queue_q[6*i +: 6] = grant_queue[i];
      grant_handle_q[40*i +: 40] = grant_handle[i];
      select_valid_q[i] = active_valid[i];
      select_q[4*i +: 4] = active_in[i];
    end
  endtask

  initial begin
    reset_core();
    pack_outputs();
  end

  // Core clock domain
  always @(posedge clk) begin
    logic        access;
    logic [32:0] read_result;
    access = request_sync[1] && !core_ack && !core_reset && !handshake_reset;
    read_result = register_read(ring_address);
    request_sync <= {request_sync[0], ring_request};
    if (handshake_reset)
      core_ack <= 1'b0;
    else if (access) begin
      core_ack <= 1'b1;
      access_count++;
      if (ring_write) begin
        core_read_data <= 32'h0;
        core_error <= !register_writable(ring_address);
      end else begin
        core_read_data <= read_result[31:0];
        core_error <= read_result[32];
      end
    end else if (!request_sync[1] && core_ack)
      core_ack <= 1'b0;
    if (core_reset)
      reset_core();
    else
      core_cycle(access, ring_write && register_writable(ring_address), ring_address, ring_write_data);
    pack_outputs();
  end

  // Ring node state
  int          frame_position = 0;
  logic        frame_mine = 1'b0;
  logic [7:0]  frame_byte [7];
  logic        wait_ack_low = 1'b0;
  logic        response_ready = 1'b0;
  logic        response_active = 1'b0;
  int          response_index = 0;
  logic [7:0]  response_byte [7];
  logic        out_valid_q = 1'b0;
  logic [7:0]  out_data_q = 8'h0;

  assign ring_ready = !ring_port_reset;
  assign ring_out_valid = out_valid_q && !ring_port_reset;
  assign ring_out_data = out_data_q;

  always @(posedge ring_clk)
    ack_sync <= {ack_sync[0], core_ack};

  // Ring clock domain
  always @(posedge ring_clk) begin
    logic       in_flight;
    logic       forward_now;
    logic [7:0] forward_byte;
    if (ring_reset) begin
      frame_position = 0;
      frame_mine = 1'b0;
      wait_ack_low = 1'b0;
      response_ready = 1'b0;
      response_active = 1'b0;
      response_index = 0;
      out_valid_q <= 1'b0;
      ring_request <= 1'b0;
    end else begin
      in_flight = ring_request || wait_ack_low || response_ready || response_active;
      forward_now = 1'b0;
      forward_byte = 8'h0;

      // Count the bytes of the frame
      if (ring_in_valid) begin
        int index;
        index = frame_position;
        if (index == 0)
          frame_mine = ring_in_data == NodeAddress;
        frame_byte[index] = ring_in_data;
        if (!frame_mine) begin
          forward_now = 1'b1;
          forward_byte = ring_in_data;
        end
        if (index == 6) begin
          frame_position = 0;
          if (frame_mine && !frame_byte[1][1] && !in_flight) begin
            ring_request <= 1'b1;
            ring_write <= frame_byte[1][0];
            ring_address <= frame_byte[2];
            ring_write_data <= {frame_byte[6], frame_byte[5], frame_byte[4], frame_byte[3]};
          end
        end else
          frame_position = index + 1;
      end else
        frame_position = 0;

      // Finish the handshake
      if (ring_request && ack_sync[1]) begin
        ring_request <= 1'b0;
        wait_ack_low = 1'b1;
        response_ready = 1'b1;
        response_byte[0] = NodeAddress;
        response_byte[1] = {5'b0, core_error, 1'b1, ring_write};
        response_byte[2] = ring_address;
        if (ring_write)
          {response_byte[6], response_byte[5], response_byte[4], response_byte[3]} = ring_write_data;
        else
          {response_byte[6], response_byte[5], response_byte[4], response_byte[3]} = core_read_data;
      end else if (wait_ack_low && !ack_sync[1])
        wait_ack_low = 1'b0;

      // Send the response or forward the byte
      if (response_active) begin
        out_valid_q <= 1'b1;
        out_data_q <= response_byte[response_index];
        response_index++;
        if (response_index == 7)
          response_active = 1'b0;
      end else if (forward_now) begin
        out_valid_q <= 1'b1;
        out_data_q <= forward_byte;
      end else if (response_ready) begin
        out_valid_q <= 1'b1;
        out_data_q <= response_byte[0];
        response_ready = 1'b0;
        response_active = 1'b1;
        response_index = 1;
      end else
        out_valid_q <= 1'b0;
    end
  end

endmodule
