// OPEN queue unit test

module ecm_open_queue_tb;
  import ecm_pkg::*;

  localparam int WINDOW = 4;
  localparam int PRESCALE = 5;
  localparam int RANDOM_CYCLES = 20000;

  // Source states seen by the stand-in allocator
  typedef enum int {IDLE, QUEUED, WINDOWED} source_state_t;

  logic clk = 1'b0;
  logic rst = 1'bx;

  always #5 clk = ~clk;

  logic open_valid = 1'b0;
  logic [63:0] open_data = '0;
  logic open_last = 1'b0;
  logic [3:0] open_src_phy = '0;
  logic [3:0] open_dst_port = '0;
  logic open_ready;

  logic [15:0] live_prescale = 16'(PRESCALE);
  logic [15:0] live_link_up = '0;
  logic [63:0] live_link_rate = '0;
  logic [63:0] live_port = '0;
  logic cfg_ready = 1'b0;
  logic cfg_update = 1'b0;
  logic [15:0] pending_src = '0;

  logic arrive_valid;
  logic [3:0] arrive_src;
  logic qrej_valid;
  logic qrej_ready;
  logic resp_room = 1'b1;
  logic [3:0] qrej_result;
  logic [3:0] qrej_src;
  logic [3:0] qrej_port;
  logic qrej_clear_pending;
  logic load_valid;
  logic load_ready;
  logic [26:0] load_key;
  logic [63:0] load_sas;
  logic [3:0] load_src;
  logic [3:0] load_port;
  logic [3:0] load_rate;
  logic [15:0][26:0] source_key;
  logic [15:0][3:0] source_port;
  logic [15:0][3:0] source_rate;
  logic [15:0] drop_src = '0;
  logic [15:0] grant_src = '0;
  logic [63:0] grant_dst = '0;
  logic [15:0] break_mask = '0;
  logic fwd_valid;
  logic [3:0] fwd_phy;
  logic [31:0] fwd_dword;
  logic fwd_done;
  logic [3:0] fwd_done_src;
  logic [15:0] framing_errors;

  ecm_open_queue dut (.*, .scan_en(1'b0));

  // Scoreboard state

  logic [255:0] frame_of [16];
  logic [26:0] key_of [16];
  logic [3:0] port_of [16];
  logic [3:0] rate_of [16];
  logic [3:0] dst_of [16];
  logic [255:0] forward_frame [16];
  logic [15:0] forwarding = '0;
  int dwords_sent [16];
  source_state_t state [16];
  int queue_order [16][$];
  int expected_decisions [$];
  int expected_results [$];
  int window_count = 0;
  logic window_open = 1'b0;
  logic qrej_enable = 1'b1;
  logic drop_now = 1'b0;
  logic [26:0] model_time = '0;
  logic [15:0] model_count = '0;
  logic capture_next = 1'b0;
  logic [3:0] capture_src;
  logic [3:0] capture_port;
  logic [255:0] capture_frame;
  int cycle = 0;
  int beats_seen = 0;
  int beats_taken = 0;
  int last_beat_cycle = 0;
  int last_load_cycle = 0;
  int forwards_done = 0;
  int loads_seen = 0;
  int recheck_rejects = 0;
  int recheck_retries = 0;
  int arrival_rejects = 0;
  int arrival_bad_destinations = 0;
  int recheck_bad_destinations = 0;
  int last_fwd_cycle [16];
  int last_fwd_cycle_before [16];
  logic [63:0] open_data_history [3];

  int errors = 0;
  int phase_errors = 0;
  int passed = 0;
  int failed = 0;

  assign load_ready = window_open & (window_count < WINDOW) & (drop_src == '0) & ~cfg_update;
  assign qrej_ready = qrej_enable & ~drop_now;

  // Take the oldest expected decision of a source. A reject may wait in
  // its register while a later OPEN arrives, so sources are matched apart.
  function automatic int take_decision(input int src, input logic accepted);
    for (int index = 0; index < expected_decisions.size(); index++) begin
      if (expected_decisions[index] == src && ((expected_results[index] == int'(RESULT_ACCEPT)) == accepted)) begin
        int result;
        result = expected_results[index];
        expected_decisions.delete(index);
        expected_results.delete(index);
        return result;
      end
    end
    return -1;
  endfunction

  task automatic fail(input string message);
    $display("  FAIL at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Reference checks against a configuration, by default the one in force
  logic [15:0] history_link_up [$];
  logic [63:0] history_rate [$];
  logic [63:0] history_port [$];
  int config_at_arrival [16];

  function automatic logic [3:0] check_with(input logic [15:0] link_up, input logic [63:0] rates,
                                            input logic [63:0] ports, input logic [3:0] src,
                                            input logic [3:0] port, input logic [3:0] rate);
    logic any_member;
    logic any_fast;

    // Turn back an OPEN for the port that received it
    if (ports[4*src +: 4] == port) return RESULT_BAD_DESTINATION;

    any_member = 1'b0;
    any_fast = 1'b0;
    for (int phy = 0; phy < 16; phy++) begin
      if (link_up[phy] && ports[4*phy +: 4] == port && phy != int'(src)) begin
        any_member = 1'b1;
        if (rates[4*phy +: 4] >= rate) begin
          any_fast = 1'b1;
        end
      end
    end
    if (!any_member) return RESULT_NO_DESTINATION;
    if (!any_fast) return RESULT_BAD_RATE;
    return RESULT_ACCEPT;
  endfunction

  function automatic logic [3:0] check_open(input logic [3:0] src, input logic [3:0] port, input logic [3:0] rate);
    return check_with(live_link_up, live_link_rate, live_port, src, port, rate);
  endfunction

  // A recheck retries the OPEN of a source whose own link is down, and
  // otherwise runs the arrival checks
  function automatic logic [3:0] recheck_with(input int index, input logic [3:0] src);
    if (!history_link_up[index][src]) return RESULT_RETRY;
    return check_with(history_link_up[index], history_rate[index], history_port[index], src, port_of[src],
                      rate_of[src]);
  endfunction

  // A recheck reject may wait while the configuration changes again
  function automatic logic reject_explained(input logic [3:0] src, input logic [3:0] result);
    for (int index = config_at_arrival[src]; index < history_link_up.size(); index++) begin
      if (recheck_with(index, src) == result) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [24:0] wait_us(input logic [15:0] field);
    return field[15] ? 25'(field[14:0]) * 25'd1000 + 25'd32768 : 25'(field[14:0]);
  endfunction

  function automatic logic [255:0] make_frame(input logic [3:0] rate, input logic [63:0] sas, input logic [15:0] wait_field);
    logic [255:0] frame;
    for (int word = 0; word < 8; word++) begin
      frame[32*word +: 32] = $urandom;
    end
    frame[243:240] = rate;
    frame[159:96] = sas;
    frame[79:64] = wait_field;
    return frame;
  endfunction

  // Time base mirror: a tick every prescale cycles, counted from the last
  // tick, with a new prescale in force at once
  always @(posedge clk) begin
    if (rst) begin
      model_count <= '0;
      model_time <= '0;
    end else if (model_count + 16'd1 >= live_prescale) begin
      model_count <= '0;
      model_time <= model_time + 27'd1;
    end else begin
      model_count <= model_count + 16'd1;
    end
  end

  // Monitor and stand-in allocator bookkeeping
  always @(posedge clk) begin
    cycle++;

    // Work out the expected decision the cycle after a last beat
    if (capture_next) begin
      logic [3:0] result;
      result = (pending_src[capture_src] || !live_link_up[capture_src]) ? RESULT_RETRY
             : check_open(capture_src, capture_port, capture_frame[243:240]);
      expected_decisions.push_back(int'(capture_src));
      expected_results.push_back(int'(result));
      if (result == RESULT_ACCEPT) begin
        frame_of[capture_src] = capture_frame;
        key_of[capture_src] = model_time - 27'(wait_us(capture_frame[79:64]));
        port_of[capture_src] = capture_port;
        rate_of[capture_src] = capture_frame[243:240];
      end
    end
    capture_next = 1'b0;

    if (!rst && open_valid && open_ready && open_last && beats_seen == 3) begin
      capture_next = 1'b1;
      capture_src = open_src_phy;
      capture_port = open_dst_port;
      capture_frame = {open_data_history[2], open_data_history[1], open_data_history[0], open_data};
      last_beat_cycle = cycle;
    end
    if (!rst && open_valid && open_ready) begin
      beats_seen = open_last ? 0 : beats_seen + 1;
      beats_taken++;
    end

    if (!rst && arrive_valid) begin
      int result;
      result = take_decision(int'(arrive_src), 1'b1);
      if (result != int'(RESULT_ACCEPT)) begin
        fail($sformatf("arrival of %0d, expected result %0d", arrive_src, result));
      end else begin
        if (source_port[arrive_src] !== port_of[arrive_src]) begin
          fail($sformatf("arrival of %0d keeps port %0d, expected %0d", arrive_src, source_port[arrive_src],
                         port_of[arrive_src]));
        end
        state[arrive_src] = QUEUED;
        config_at_arrival[arrive_src] = history_link_up.size() - 1;
        queue_order[port_of[arrive_src]].push_back(int'(arrive_src));
        pending_src[arrive_src] <= 1'b1;
      end
    end

    if (!rst && qrej_valid && qrej_ready) begin
      if (!qrej_clear_pending) begin
        int result;
        arrival_rejects++;
        arrival_bad_destinations += int'(qrej_result == RESULT_BAD_DESTINATION);
        result = take_decision(int'(qrej_src), 1'b0);
        if (result != int'(qrej_result)) begin
          fail($sformatf("reject %0d of %0d, expected %0d", qrej_result, qrej_src, result));
        end
      end else begin
        recheck_rejects++;
        recheck_retries += int'(qrej_result == RESULT_RETRY);
        recheck_bad_destinations += int'(qrej_result == RESULT_BAD_DESTINATION);
        if (state[qrej_src] != QUEUED) begin
          fail($sformatf("recheck reject of source %0d, which is not queued", qrej_src));
        end else if (qrej_result == RESULT_ACCEPT || !reject_explained(qrej_src, qrej_result)) begin
          fail($sformatf("recheck reject %0d of source %0d is not what the checks give", qrej_result, qrej_src));
        end
        if (qrej_port != port_of[qrej_src]) begin
          fail("recheck reject with the wrong port");
        end
        state[qrej_src] = IDLE;
        remove_queued(port_of[qrej_src], int'(qrej_src));
        pending_src[qrej_src] <= 1'b0;
      end
    end

    if (!rst && load_valid && load_ready) begin
      loads_seen++;
      last_load_cycle = cycle;
      if (state[load_src] != QUEUED) begin
        fail($sformatf("load of source %0d, which is not queued", load_src));
      end else begin
        if (queue_order[load_port].size() == 0 || queue_order[load_port][0] != int'(load_src)) begin
          fail($sformatf("load of source %0d out of its port's order", load_src));
        end
        if (load_port != port_of[load_src] || load_rate != rate_of[load_src] || load_key != key_of[load_src]
            || load_sas != frame_of[load_src][159:96]) begin
          fail($sformatf("load fields of source %0d: key %0h (%0h) sas %0h port %0d rate %0d", load_src, load_key,
                         key_of[load_src], load_sas, load_port, load_rate));
        end
        if (check_open(load_src, load_port, load_rate) != RESULT_ACCEPT) begin
          fail($sformatf("load of source %0d that fails the checks in force", load_src));
        end
      end
      state[load_src] = WINDOWED;
      remove_queued(port_of[load_src], int'(load_src));
      window_count <= window_count + 1;
    end

    if (!rst && fwd_valid) begin
      int found;
      found = -1;
      for (int src = 0; src < 16; src++) begin
        if (forwarding[src] && dst_of[src] == fwd_phy) found = src;
      end
      if (found < 0) begin
        fail($sformatf("forwarded dword for phy %0d with no forward", fwd_phy));
      end else begin
        if (fwd_dword != forward_frame[found][255 - 32*dwords_sent[found] -: 32]) begin
          fail($sformatf("dword %0d of source %0d is %08h", dwords_sent[found], found, fwd_dword));
        end
        dwords_sent[found]++;
        if (fwd_done != (dwords_sent[found] == 8)) begin
          fail("fwd_done not with the eighth dword");
        end
        if (fwd_done) begin
          if (int'(fwd_done_src) != found) fail("fwd_done names the wrong source");
          forwarding[found] = 1'b0;
          forwards_done++;
        end
      end
      if (last_fwd_cycle[fwd_phy] == cycle - 1 && last_fwd_cycle_before[fwd_phy] == cycle - 2) begin
        fail("three forwarded dwords in three cycles");
      end
      last_fwd_cycle_before[fwd_phy] = last_fwd_cycle[fwd_phy];
      last_fwd_cycle[fwd_phy] = cycle;
    end else if (!rst && fwd_done) begin
      fail("fwd_done without a dword");
    end
  end

  always @(posedge clk) begin
    if (open_valid && open_ready) begin
      open_data_history[2] <= open_data_history[1];
      open_data_history[1] <= open_data_history[0];
      open_data_history[0] <= open_data;
    end
  end

  // Stimulus tasks

  task automatic send_beats(input logic [255:0] frame, input logic [3:0] src, input logic [3:0] port, input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      open_valid = 1'b1;
      open_data = (beat < 4) ? frame[255 - 64*beat -: 64] : 64'(beat);
      open_last = (beat == beats - 1);
      open_src_phy = (beat == beats - 1) ? src : 4'($urandom);
      open_dst_port = (beat == beats - 1) ? port : 4'($urandom);
      @(posedge clk);
      while (!open_ready) @(posedge clk);
    end
    @(negedge clk);
    open_valid = 1'b0;
    open_last = 1'b0;
  endtask

  task automatic send_open(input logic [3:0] src, input logic [3:0] port, input logic [3:0] rate,
                           input logic [15:0] wait_field);
    send_beats(make_frame(rate, {$urandom, $urandom}, wait_field), src, port, 4);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic apply_config(input logic [15:0] link_up, input logic [63:0] rates, input logic [63:0] ports);
    @(negedge clk);
    live_link_up = link_up;
    live_link_rate = rates;
    live_port = ports;
    history_link_up.push_back(link_up);
    history_rate.push_back(rates);
    history_port.push_back(ports);
    cfg_update = 1'b1;
    cfg_ready = 1'b1;
    @(negedge clk);
    cfg_update = 1'b0;
  endtask

  task automatic grant(input int src, input int dst);
    @(negedge clk);
    if (state[src] != WINDOWED) fail($sformatf("test grants source %0d that is not in the window", src));
    grant_src = 16'(1) << src;
    grant_dst = '0;
    grant_dst[4*src +: 4] = 4'(dst);
    dst_of[src] = 4'(dst);
    dwords_sent[src] = 0;
    forward_frame[src] = frame_of[src];
    forwarding[src] = 1'b1;
    state[src] = IDLE;
    window_count--;
    pending_src[src] = 1'b0;
    @(negedge clk);
    grant_src = '0;
  endtask

  task automatic drop(input logic [15:0] sources);
    @(negedge clk);
    drop_src = sources;
    drop_now = 1'b1;
    for (int src = 0; src < 16; src++) begin
      if (sources[src]) begin
        if (state[src] == WINDOWED) window_count--;
        if (state[src] == QUEUED) remove_queued(port_of[src], src);
        state[src] = IDLE;
        pending_src[src] = 1'b0;
      end
    end
    @(negedge clk);
    drop_src = '0;
    drop_now = 1'b0;
  endtask

  task automatic break_phys(input logic [15:0] phys);
    @(negedge clk);
    break_mask = phys;
    for (int src = 0; src < 16; src++) begin
      if (forwarding[src] && (phys[src] || phys[dst_of[src]])) forwarding[src] = 1'b0;
    end
    @(negedge clk);
    break_mask = '0;
  endtask

  // Grant every windowed source, each to its own idle phy
  task automatic grant_window();
    for (int src = 0; src < 16; src++) begin
      if (state[src] == WINDOWED && !forwarding[src] && !destination_busy(src ^ 8)) begin
        grant(src, src ^ 8);
      end
    end
  endtask

  // Wait until the window is full or nothing is queued
  task automatic wait_loaded(input int limit);
    int waited;
    waited = 0;
    while (waited < limit && window_count < WINDOW && queued_count() != 0) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) fail("queued OPENs were not loaded");
  endtask

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while (waited < limit && (expected_decisions.size() != 0 || open_valid || capture_next
           || dut.recheck_busy || dut.release_q != '0 || forwarding_count() != 0)) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) fail("the queue did not settle");
    idle(8);
  endtask

  function automatic void remove_queued(input logic [3:0] port, input int src);
    for (int position = 0; position < queue_order[port].size(); position++) begin
      if (queue_order[port][position] == src) begin
        queue_order[port].delete(position);
        return;
      end
    end
  endfunction

  function automatic logic destination_busy(input int dst);
    for (int src = 0; src < 16; src++) begin
      if (forwarding[src] && int'(dst_of[src]) == dst) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int forwarding_count();
    int count;
    count = 0;
    for (int src = 0; src < 16; src++) count += forwarding[src];
    return count;
  endfunction

  function automatic int queued_count();
    int count;
    count = 0;
    for (int src = 0; src < 16; src++) count += (state[src] == QUEUED);
    return count;
  endfunction

  task automatic begin_phase(input string name);
    $display("phase %s", name);
    phase_errors = errors;
  endtask

  task automatic end_phase(input string name);
    if (errors == phase_errors) begin
      passed++;
      $display("  %s: pass", name);
    end else begin
      failed++;
      $display("  %s: FAIL", name);
    end
  endtask

  // Ports: port p holds phys p and p+8, all links up at rate 12 (Bh)
  localparam logic [63:0] PAIR_PORTS = 64'h7654_3210_7654_3210;
  localparam logic [63:0] ALL_FAST = {16{4'hb}};

  initial begin
    for (int src = 0; src < 16; src++) begin
      state[src] = IDLE;
      last_fwd_cycle[src] = -10;
      last_fwd_cycle_before[src] = -10;
    end

    // Start with an unknown reset, as the reset synchronizer's flops do
    begin_phase("reset");
    repeat (2) @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    if (open_ready !== 1'b0) fail("open_ready before the configuration");
    if (load_valid !== 1'b0 || qrej_valid !== 1'b0 || arrive_valid !== 1'b0 || fwd_valid !== 1'b0) begin
      fail("an output valid after reset");
    end
    apply_config(16'hffff, ALL_FAST, PAIR_PORTS);
    idle(2);
    if (open_ready !== 1'b1) fail("open_ready after the configuration");
    end_phase("reset");

    // One OPEN straight into the window, then forwarded
    begin_phase("uncontended");
    window_open = 1'b1;
    send_open(4'd1, 4'd2, 4'h9, 16'h0010);
    idle(4);
    if (last_load_cycle - last_beat_cycle != 3) begin
      fail($sformatf("direct load took %0d cycles", last_load_cycle - last_beat_cycle));
    end
    send_open(4'd3, 4'd4, 4'ha, 16'h8003);
    idle(4);
    grant(1, 2);
    grant(3, 12);
    wait_quiet(200);
    if (forwards_done != 2) fail($sformatf("%0d forwards done, expected 2", forwards_done));
    end_phase("uncontended");

    // No OPEN is taken while the allocator has no room for its reject
    begin_phase("response room");
    resp_room = 1'b0;
    idle(2);
    if (open_ready !== 1'b0) fail("open_ready high without response room");
    begin
      int beats_before;
      beats_before = beats_taken;
      fork
        send_open(4'd5, 4'd6, 4'h9, 16'h0);
      join_none
      idle(20);
      if (beats_taken != beats_before) fail("a beat taken without response room");
      resp_room = 1'b1;
      wait fork;
    end
    idle(4);
    grant_window();
    wait_quiet(200);
    end_phase("response room");

    // Rejects at arrival
    begin_phase("arrival rejects");
    apply_config(16'hff7f, {4'h8, {15{4'hb}}}, PAIR_PORTS);
    send_open(4'd2, 4'd15, 4'h8, 16'h0);
    send_open(4'd5, 4'd7, 4'h9, 16'h0);

    // Send to the source's own port: alone there, too fast for it, and with phy 3 able to serve
    send_open(4'd15, 4'd7, 4'h8, 16'h0);
    send_open(4'd6, 4'd6, 4'hc, 16'h0);
    send_open(4'd11, 4'd3, 4'h9, 16'h0);

    window_open = 1'b0;
    send_open(4'd9, 4'd5, 4'h9, 16'h0);
    send_open(4'd9, 4'd5, 4'h9, 16'h0);
    send_open(4'd10, 4'd3, 4'h9, 16'h0);

    // Send from phy 7, whose link is down
    send_open(4'd7, 4'd3, 4'h9, 16'h0);

    // Check that a retry comes ahead of a bad destination
    send_open(4'd9, 4'd1, 4'h9, 16'h0);
    send_open(4'd7, 4'd7, 4'h8, 16'h0);

    wait_quiet(200);
    if (arrival_rejects != 9) fail($sformatf("%0d arrival rejects, expected 9", arrival_rejects));
    if (arrival_bad_destinations != 3) begin
      fail($sformatf("%0d arrival rejects for a bad destination, expected 3", arrival_bad_destinations));
    end
    window_open = 1'b1;
    idle(10);
    grant_window();
    wait_quiet(200);
    end_phase("arrival rejects");

    // Frames of the wrong length
    begin_phase("framing");
    send_beats(make_frame(4'h8, 64'h1, 16'h1), 4'd4, 4'd1, 3);
    send_beats(make_frame(4'h8, 64'h1, 16'h1), 4'd4, 4'd1, 5);
    send_beats(make_frame(4'h8, 64'h1, 16'h1), 4'd4, 4'd1, 1);
    send_open(4'd4, 4'd1, 4'h8, 16'($urandom));
    wait_quiet(100);
    if (framing_errors != 16'd3) fail($sformatf("framing_errors %0d, expected 3", framing_errors));
    grant_window();
    wait_quiet(200);
    end_phase("framing");

    // Queue with the window closed, then loads in port order
    begin_phase("queue order");
    apply_config(16'hffff, ALL_FAST, PAIR_PORTS);
    window_open = 1'b0;
    send_open(4'd0, 4'd3, 4'h8, 16'($urandom));
    send_open(4'd1, 4'd3, 4'h9, 16'($urandom));
    send_open(4'd2, 4'd5, 4'ha, 16'($urandom));
    send_open(4'd4, 4'd3, 4'h8, 16'hffff);
    send_open(4'd7, 4'd5, 4'h8, 16'h0);
    send_open(4'd6, 4'd3, 4'hb, 16'($urandom));
    idle(10);
    window_open = 1'b1;
    wait_quiet(100);
    wait_loaded(100);
    if (loads_seen != 10) fail($sformatf("%0d loads, expected 10", loads_seen));
    grant_window();
    idle(20);
    grant_window();
    wait_quiet(400);
    end_phase("queue order");

    // Drops from the middle, both ends and adjacent nodes of one list
    begin_phase("drops");
    window_open = 1'b0;
    // Queue phy 9 in place of phy 2, which belongs to port 2
    for (int src = 0; src < 8; src++) send_open(4'(src == 2 ? 9 : src), 4'd2, 4'h8, 16'($urandom));
    idle(6);
    drop(16'h0200);
    drop(16'h0001);
    drop(16'h0080);
    drop(16'h0030);
    idle(6);
    window_open = 1'b1;
    wait_loaded(100);
    if (queued_count() != 0) fail("OPENs left in the queue after the drops");
    grant_window();
    wait_quiet(300);

    // The emptied list must take the direct path again
    send_open(4'd4, 4'd2, 4'h9, 16'($urandom));
    idle(4);
    if (last_load_cycle - last_beat_cycle != 3) begin
      fail($sformatf("load after the drops took %0d cycles", last_load_cycle - last_beat_cycle));
    end
    window_open = 1'b0;
    send_open(4'd0, 4'd6, 4'h9, 16'($urandom));
    send_open(4'd1, 4'd6, 4'h9, 16'($urandom));
    send_open(4'd3, 4'd6, 4'h9, 16'($urandom));
    idle(4);
    drop(16'h0002);
    drop(16'h0008);
    window_open = 1'b1;
    wait_loaded(100);
    grant_window();
    wait_quiet(300);
    send_open(4'd5, 4'd6, 4'h9, 16'($urandom));
    idle(4);
    if (last_load_cycle - last_beat_cycle != 3) begin
      fail($sformatf("load after the tail drops took %0d cycles", last_load_cycle - last_beat_cycle));
    end
    grant_window();
    wait_quiet(300);
    end_phase("drops");

    // Recheck after a configuration update
    begin_phase("recheck");
    window_open = 1'b0;
    send_open(4'd0, 4'd1, 4'h9, 16'h0);
    send_open(4'd2, 4'd1, 4'hb, 16'h0);
    send_open(4'd3, 4'd4, 4'h9, 16'h0);
    send_open(4'd5, 4'd6, 4'h9, 16'h0);
    send_open(4'd6, 4'd1, 4'h8, 16'h0);
    send_open(4'd7, 4'd4, 4'h8, 16'h0);
    send_open(4'd13, 4'd1, 4'h9, 16'h0);
    idle(4);
    window_open = 1'b1;
    idle(1);
    window_open = 1'b0;
    idle(4);
    send_open(4'd12, 4'd2, 4'h9, 16'h0);
    idle(4);
    // Port 4 goes down, phys 1 and 9 slow to 6 Gbit/s and phy 13 moves to port 1 at 1.5 Gbit/s.
    // Phy 12 moves to port 2 as its link goes down, and its OPEN for port 2 must still get a retry.
    apply_config(16'hefef, {4'hb, 4'hb, 4'h8, 4'hb, 4'hb, 4'hb, 4'ha, {7{4'hb}}, 4'ha, 4'hb},
                 64'h7612_3210_7654_3210);
    idle(40);
    if (recheck_rejects != 5) fail($sformatf("%0d recheck rejects, expected 5", recheck_rejects));
    if (recheck_retries != 1) fail($sformatf("%0d retries for a source whose link is down, expected 1", recheck_retries));
    if (recheck_bad_destinations != 1) begin
      fail($sformatf("%0d recheck rejects for a bad destination, expected 1", recheck_bad_destinations));
    end
    window_open = 1'b1;
    wait_quiet(200);
    grant_window();
    wait_quiet(300);
    end_phase("recheck");

    // A break cancels a waiting and a running forward
    begin_phase("break");
    apply_config(16'hffff, ALL_FAST, PAIR_PORTS);
    window_open = 1'b1;
    send_open(4'd1, 4'd2, 4'h8, 16'($urandom));
    send_open(4'd3, 4'd2, 4'h8, 16'($urandom));
    send_open(4'd5, 4'd2, 4'h8, 16'($urandom));
    idle(10);
    grant(1, 10);
    grant(3, 11);
    grant(5, 12);
    idle(3);
    break_phys(16'h0400);
    idle(2);
    break_phys(16'h0008);
    wait_quiet(200);
    if (dut.free_q != '1) fail("frame words still in use after the breaks");
    end_phase("break");

    // A shorter prescale takes effect at once: raise it so that the time base
    // stands still, lower it again and check the keys of OPENs sent right after
    begin_phase("prescale change");
    live_prescale = 16'd60000;
    idle(30);
    live_prescale = 16'd1;
    window_open = 1'b1;
    send_open(4'd2, 4'd3, 4'h9, 16'h0);
    send_open(4'd4, 4'd5, 4'h9, 16'h0);
    wait_quiet(100);
    grant_window();
    wait_quiet(200);
    live_prescale = 16'(PRESCALE);
    end_phase("prescale change");

    // Random traffic against a random stand-in allocator
    begin_phase("random");
    random_traffic(RANDOM_CYCLES);
    end_phase("random");

    // Nothing left behind
    begin_phase("empty");
    if (dut.free_q != '1 || dut.owns_q != '0 || dut.nonempty_q != '0 || dut.live_q != '0) begin
      fail("state left after the traffic");
    end
    if (expected_decisions.size() != 0) fail("decisions still expected");
    end_phase("empty");

    $display("%0d forwards, %0d loads, %0d arrival rejects, %0d recheck rejects", forwards_done, loads_seen,
             arrival_rejects, recheck_rejects);
    $display("%0d arrival and %0d recheck rejects for a bad destination", arrival_bad_destinations,
             recheck_bad_destinations);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  // Random OPEN source, frames of wrong length among them
  task automatic random_sender(input int frames);
    for (int frame = 0; frame < frames; frame++) begin
      int src;
      src = $urandom_range(15);
      if ($urandom_range(9) == 0) begin
        send_beats(make_frame(4'h8, 64'h0, 16'h0), 4'(src), 4'($urandom), $urandom_range(1, 6));
      end else begin
        send_open(4'(src), 4'($urandom_range(7)), 4'($urandom_range(8, 12)), 16'($urandom));
      end
      idle($urandom_range(0, 8));
    end
  endtask

  // Random stand-in allocator
  task automatic random_allocator(input int cycles);
    for (int step = 0; step < cycles; step++) begin
      int choice;
      int src;
      choice = $urandom_range(99);
      src = $urandom_range(15);
      window_open = ($urandom_range(3) != 0);
      qrej_enable = ($urandom_range(3) != 0);
      resp_room = ($urandom_range(7) != 0);
      if (choice < 8 && state[src] == WINDOWED && !forwarding[src]) begin
        int dst;
        dst = $urandom_range(15);
        if (!destination_busy(dst)) grant(src, dst);
      end else if (choice >= 8 && choice < 11 && (state[src] == WINDOWED || state[src] == QUEUED)) begin
        drop(16'(1) << src);
      end else if (choice == 11) begin
        break_phys(16'(1) << src);
      end else if (choice == 12) begin
        logic [63:0] rates;
        logic [63:0] ports;
        for (int phy = 0; phy < 16; phy++) begin
          rates[4*phy +: 4] = 4'($urandom_range(8, 12));
          ports[4*phy +: 4] = 4'($urandom_range(7));
        end
        apply_config(16'($urandom) | 16'h0101, rates, ports);
      end else begin
        @(negedge clk);
      end
    end
  endtask

  // The sender runs in its own process while the allocator steps
  logic sender_start = 1'b0;
  logic sender_done = 1'b0;

  initial begin
    wait (sender_start);
    random_sender(RANDOM_CYCLES / 12);
    sender_done = 1'b1;
  end

  task automatic random_traffic(input int cycles);
    sender_start = 1'b1;
    random_allocator(cycles);
    wait (sender_done);
    window_open = 1'b1;
    qrej_enable = 1'b1;
    resp_room = 1'b1;
    for (int round = 0; round < 20; round++) begin
      idle(20);
      grant_window();
    end
    wait_quiet(2000);
  endtask

  // Watchdog
  initial begin
    #5ms;
    $display("watchdog: the test did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
