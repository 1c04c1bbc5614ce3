// Allocator unit test

`timescale 1ns / 1ps

module ecm_allocator_tb;

  import ecm_pkg::*;

  // The window has a slot for every phy at every ranker width
  parameter int RANK_SLOTS = 16;
  localparam int WINDOW = 16;
  localparam int RANK_STEPS = WINDOW / RANK_SLOTS;

  logic clk = 1'b0;
  logic rst = 1'bx;

  logic cfg_valid = 1'b0;
  logic [15:0] cfg_link_up = '0;
  logic [15:0][3:0] cfg_link_rate = '0;
  logic [15:0][3:0] cfg_port = '0;
  logic [15:0] cfg_prescale = 16'd900;
  logic cfg_applied;
  logic [15:0] live_link_up;
  logic [63:0] live_link_rate;
  logic [63:0] live_port;
  logic [15:0] live_prescale;
  logic cfg_ready;
  logic cfg_update;
  logic [15:0] pending_src;
  logic arrive_valid = 1'b0;
  logic [3:0] arrive_src = '0;
  logic qrej_valid = 1'b0;
  logic qrej_ready;
  logic resp_room;
  logic [3:0] qrej_result = '0;
  logic [3:0] qrej_src = '0;
  logic [3:0] qrej_port = '0;
  logic qrej_clear_pending = 1'b0;
  logic load_valid = 1'b0;
  logic load_ready;
  logic [KEY_W-1:0] load_key = '0;
  logic [SAS_W-1:0] load_sas = '0;
  logic [3:0] load_src = '0;
  logic [3:0] load_port = '0;
  logic [3:0] load_rate = '0;
  logic [15:0] drop_src;
  logic [15:0] grant_src;
  logic [15:0][3:0] grant_dst;
  logic fwd_done = 1'b0;
  logic [3:0] fwd_done_src = '0;
  logic [15:0] connect_mask;
  logic [15:0][3:0] connect_partner;
  logic [15:0] rx_open;
  logic [15:0] tx_open;
  logic [15:0] rx_close = '0;
  logic [15:0] close_sent = '0;
  logic [15:0] break_mask;
  logic [15:0] break_hold;
  logic [15:0] break_close;
  logic [15:0] break_close_shown;
  logic [15:0] frame_shown = '0;
  logic [15:0] rx_drop;
  logic resp_valid;
  logic resp_ready = 1'b1;
  logic [15:0] resp_data;
  logic [15:0] status_connected;
  logic [15:0][3:0] status_partner;

  // Key, port and rate of each source's OPEN, as the OPEN queue keeps them
  logic [15:0][KEY_W-1:0] source_key = '0;
  logic [15:0][3:0] source_port = '0;
  logic [15:0][3:0] source_rate = '0;

  ecm_allocator #(
    .RANK_SLOTS(RANK_SLOTS)
  ) u_dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .cfg_valid         (cfg_valid),
    .cfg_link_up       (cfg_link_up),
    .cfg_link_rate     (cfg_link_rate),
    .cfg_port          (cfg_port),
    .cfg_prescale      (cfg_prescale),
    .cfg_applied       (cfg_applied),
    .live_link_up      (live_link_up),
    .live_link_rate    (live_link_rate),
    .live_port         (live_port),
    .live_prescale     (live_prescale),
    .cfg_ready         (cfg_ready),
    .cfg_update        (cfg_update),
    .pending_src       (pending_src),
    .arrive_valid      (arrive_valid),
    .arrive_src        (arrive_src),
    .qrej_valid        (qrej_valid),
    .qrej_ready        (qrej_ready),
    .resp_room         (resp_room),
    .qrej_result       (qrej_result),
    .qrej_src          (qrej_src),
    .qrej_port         (qrej_port),
    .qrej_clear_pending(qrej_clear_pending),
    .load_valid        (load_valid),
    .load_ready        (load_ready),
    .load_key          (load_key),
    .load_sas          (load_sas),
    .load_src          (load_src),
    .load_port         (load_port),
    .load_rate         (load_rate),
    .source_key        (source_key),
    .source_port       (source_port),
    .source_rate       (source_rate),
    .drop_src          (drop_src),
    .grant_src         (grant_src),
    .grant_dst         (grant_dst),
    .fwd_done          (fwd_done),
    .fwd_done_src      (fwd_done_src),
    .connect_mask      (connect_mask),
    .connect_partner   (connect_partner),
    .rx_open           (rx_open),
    .tx_open           (tx_open),
    .rx_close          (rx_close),
    .close_sent        (close_sent),
    .break_mask        (break_mask),
    .break_hold        (break_hold),
    .break_close       (break_close),
    .break_close_shown (break_close_shown),
    .frame_shown       (frame_shown),
    .rx_drop           (rx_drop),
    .resp_valid        (resp_valid),
    .resp_ready        (resp_ready),
    .resp_data         (resp_data),
    .status_connected  (status_connected),
    .status_partner    (status_partner)
  );

  always #0.5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  logic [15:0] responses[$];
  logic [15:0] dropped = '0;
  logic [15:0] seen_break_mask = '0;
  logic [15:0] seen_break_hold = '0;
  logic [15:0] seen_break_close = '0;
  logic [15:0] seen_break_close_shown = '0;
  int grant_pulses = 0;
  logic [15:0] last_grant_src = '0;
  logic [15:0] diagonals_seen = '0;
  int unranked_cycles [WINDOW];
  bit ranked_seen [WINDOW];
  int rank_timings = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && resp_valid && resp_ready) begin
      responses.push_back(resp_data);
    end
    if (!rst) begin
      dropped <= dropped | drop_src;
      seen_break_mask <= seen_break_mask | break_mask;
      seen_break_hold <= seen_break_hold | break_hold;
      seen_break_close <= seen_break_close | break_close;
      seen_break_close_shown <= seen_break_close_shown | break_close_shown;
      if (grant_src != '0) begin
        grant_pulses <= grant_pulses + 1;
        last_grant_src <= grant_src;
      end
      if (u_dut.pass_p1_q && u_dut.row_grant != '0) begin
        diagonals_seen[u_dut.diagonal_q] <= 1'b1;
      end
    end
  end

  // Time the ranking of every load: a slot is ranked 16 / RANK_SLOTS cycles after its load
  always @(negedge clk) begin
    if (rst === 1'b0) begin
      for (int slot = 0; slot < WINDOW; slot++) begin
        if (!u_dut.slot_valid_q[slot]) begin
          unranked_cycles[slot] = 0;
          ranked_seen[slot] = 1'b0;
        end else if (!u_dut.slot_ranked_q[slot]) begin
          unranked_cycles[slot]++;
          check(unranked_cycles[slot] < RANK_STEPS, $sformatf("slot %0d ranked in %0d cycles", slot, RANK_STEPS));
        end else if (!ranked_seen[slot]) begin
          ranked_seen[slot] = 1'b1;
          check(unranked_cycles[slot] == RANK_STEPS - 1,
                $sformatf("slot %0d ranked after %0d cycles, %0d expected", slot, unranked_cycles[slot] + 1, RANK_STEPS));
          rank_timings++;
        end
      end
    end
  end

  // Hold the window load and the queue rejects in a cycle of a drop
  always @(negedge clk) begin
    if (rst === 1'b0 && drop_src != '0) begin
      check(!load_ready && !qrej_ready, $sformatf("load_ready and qrej_ready low with drop_src %h", drop_src));
    end
  end

  // Check every connect and grant pulse: partners point at each other, each
  // granted source's phy is connected to it, and no receive direction opens
  // before the crossbar has loaded the partner
  always @(negedge clk) begin
    if (!rst && connect_mask != '0) begin
      check((connect_mask & rx_open) == '0, $sformatf("rx closed in the cycle of the connect pulse %h", connect_mask));
      for (int phy = 0; phy < 16; phy++) begin
        if (connect_mask[phy]) begin
          check(connect_mask[connect_partner[phy]] && connect_partner[connect_partner[phy]] == 4'(phy),
                $sformatf("connect pulse of phy %0d", phy));
        end
        if (grant_src[phy]) begin
          check(connect_mask[phy] && grant_dst[phy] == connect_partner[phy],
                $sformatf("grant pulse of source %0d", phy));
        end
      end
    end
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic step(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic logic [15:0] word(input logic [3:0] result, input logic [3:0] src,
                                       input logic [3:0] phy, input logic [3:0] port);
    return {port, phy, src, result};
  endfunction

  // Put the block in reset and clear the records
  task automatic restart();
    rst = 1'b1;
    cfg_valid = 1'b0;
    arrive_valid = 1'b0;
    load_valid = 1'b0;
    qrej_valid = 1'b0;
    resp_ready = 1'b1;
    rx_close = '0;
    close_sent = '0;
    fwd_done = 1'b0;
    frame_shown = '0;
    step(4);
    rst = 1'b0;
    responses.delete();
    dropped = '0;
    clear_breaks();
    grant_pulses = 0;
    step(1);
  endtask

  task automatic clear_breaks();
    seen_break_mask = '0;
    seen_break_hold = '0;
    seen_break_close = '0;
    seen_break_close_shown = '0;
  endtask

  // Pulse one of the feedback inputs for a cycle
  task automatic pulse_rx_close(input logic [15:0] phys);
    rx_close = phys;
    step();
    rx_close = '0;
    step();
  endtask

  task automatic pulse_close_sent(input logic [15:0] phys);
    close_sent = phys;
    step();
    close_sent = '0;
    step();
  endtask

  task automatic pulse_fwd_done(input logic [3:0] src);
    fwd_done = 1'b1;
    fwd_done_src = src;
    step();
    fwd_done = 1'b0;
    step();
  endtask

  // Take the links of some phys down, every phy a narrow port
  task automatic links_down(input logic [15:0] down, input logic [3:0] rate = 4'hC);
    logic [15:0][3:0] rates;
    logic [15:0][3:0] ports;
    for (int phy = 0; phy < 16; phy++) begin
      rates[phy] = rate;
      ports[phy] = 4'(phy);
    end
    configure(~down, rates, ports);
  endtask

  // Hand a configuration bank to the allocator and wait for its recheck walk
  task automatic configure(input logic [15:0] link_up, input logic [15:0][3:0] rate,
                           input logic [15:0][3:0] port);
    int waited;
    cfg_link_up = link_up;
    cfg_link_rate = rate;
    cfg_port = port;
    cfg_valid = 1'b1;
    waited = 0;
    while (!cfg_applied && waited < 100) begin
      step();
      waited++;
    end
    check(cfg_applied, "configuration applied");
    cfg_valid = 1'b0;
    step(WINDOW + 2);
  endtask

  task automatic configure_narrow(input logic [3:0] rate);
    logic [15:0][3:0] rates;
    logic [15:0][3:0] ports;
    for (int phy = 0; phy < 16; phy++) begin
      rates[phy] = rate;
      ports[phy] = 4'(phy);
    end
    configure('1, rates, ports);
  endtask

  // Announce an OPEN as the queue does when it passes the arrival checks
  task automatic arrive(input logic [3:0] src);
    arrive_valid = 1'b1;
    arrive_src = src;
    step();
    arrive_valid = 1'b0;
  endtask

  // Load an OPEN into the window unless the allocator dropped it
  task automatic load(input logic [3:0] src, input logic [3:0] port, input logic [3:0] rate,
                      input logic [KEY_W-1:0] key, input logic [SAS_W-1:0] sas);
    int waited;
    if (dropped[src]) begin
      return;
    end
    source_key[src] = key;
    source_port[src] = port;
    source_rate[src] = rate;
    load_valid = 1'b1;
    load_src = src;
    load_port = port;
    load_rate = rate;
    load_key = key;
    load_sas = sas;
    waited = 0;
    while (waited < 100) begin
      @(posedge clk);
      if (load_ready) begin
        break;
      end
      waited++;
    end
    check(waited < 100, "window load taken");
    step();
    load_valid = 1'b0;
  endtask

  task automatic request(input logic [3:0] src, input logic [3:0] port, input logic [3:0] rate,
                         input logic [KEY_W-1:0] key, input logic [SAS_W-1:0] sas);
    arrive(src);
    load(src, port, rate, key, sas);
  endtask

  // Wait for a number of responses, then compare them as a set
  task automatic expect_responses(input logic [15:0] expected[$], input string what, input int limit = 200);
    int waited;
    bit found;
    waited = 0;
    while (responses.size() < expected.size() && waited < limit) begin
      step();
      waited++;
    end
    check(responses.size() == expected.size(),
          $sformatf("%s: %0d responses, %0d expected", what, responses.size(), expected.size()));
    foreach (expected[index]) begin
      found = 1'b0;
      foreach (responses[other]) begin
        if (!found && responses[other] == expected[index]) begin
          responses.delete(other);
          found = 1'b1;
        end
      end
      check(found, $sformatf("%s: response %h", what, expected[index]));
    end
    foreach (responses[index]) begin
      check(1'b0, $sformatf("%s: unexpected response %h", what, responses[index]));
    end
    responses.delete();
  endtask

  // Close both directions: the close dwords are taken on rx, then leave tx
  task automatic close_connection(input logic [3:0] first, input logic [3:0] second);
    rx_close = (16'(1) << first) | (16'(1) << second);
    step();
    rx_close = '0;
    close_sent = (16'(1) << first) | (16'(1) << second);
    step();
    close_sent = '0;
    step();
    check(status_connected[first] == 1'b0 && status_connected[second] == 1'b0,
          $sformatf("phys %0d and %0d idle after both closes", first, second));
  endtask

  // Uncontended OPEN, connection bookkeeping and close
  task automatic test_uncontended(input int offset);
    int start;
    int latency;
    logic [15:0] expected[$];
    $display("test: uncontended OPEN, offset %0d", offset);
    restart();
    configure_narrow(4'hC);
    step(offset);
    arrive(4'd0);
    start = cycle;
    fork
      load(4'd0, 4'd5, 4'hA, 27'd100, 64'h5000_0000_0000_0001);
      begin
        while (!resp_valid) @(negedge clk);
        latency = cycle - start;
      end
    join
    $display("  load offered to resp_valid: %0d cycles", latency);
    check(latency <= 9, "load to response within 9 cycles");
    check(status_connected == 16'h0021, "phys 0 and 5 connected");
    check(status_partner[0] == 4'd5 && status_partner[5] == 4'd0, "partners 0 and 5");
    check(tx_open == 16'h0021, "tx open on both phys");
    check(rx_open == 16'h0020, "rx open on the granted phy only");
    check(pending_src == '0, "pending bit cleared");
    expected = {word(RESULT_ACCEPT, 4'd0, 4'd5, 4'd5)};
    expect_responses(expected, "uncontended");
    check(grant_pulses == 1 && last_grant_src == 16'h0001, "one grant pulse for source 0");
    fwd_done = 1'b1;
    fwd_done_src = 4'd0;
    step();
    fwd_done = 1'b0;
    step();
    check(rx_open == 16'h0021, "rx of the source opens after the frame");
    rx_close = 16'h0001;
    step();
    rx_close = '0;
    step();
    check(rx_open == 16'h0020, "rx close takes effect");
    close_sent = 16'h0020;
    step();
    close_sent = '0;
    step();
    check(status_connected == 16'h0021 && tx_open == 16'h0001, "one direction ended");
    close_sent = 16'h0001;
    step();
    close_sent = '0;
    step();
    check(status_connected == '0 && tx_open == '0, "both directions ended");
  endtask

  // Equal keys and addresses rank by source phy; the key compares modulo 2^27
  task automatic test_ranking();
    logic [15:0] expected[$];
    $display("test: ranking with equal keys and addresses");
    restart();
    configure_narrow(4'hC);
    request(4'd8, 4'd7, 4'hC, 27'd50, 64'd1);
    expected = {word(RESULT_ACCEPT, 4'd8, 4'd7, 4'd7)};
    expect_responses(expected, "blocker");
    request(4'd2, 4'd7, 4'hC, 27'd3, 64'hAB);
    request(4'd1, 4'd7, 4'hC, 27'd3, 64'hAB);
    request(4'd3, 4'd7, 4'hC, 27'd3, 64'hAC);
    request(4'd4, 4'd7, 4'hC, 27'h7FF_FFFB, 64'd0);
    step(10);
    check(responses.size() == 0, "nothing granted while phy 7 is busy");
    close_connection(4'd8, 4'd7);
    expected = {word(RESULT_ACCEPT, 4'd4, 4'd7, 4'd7)};
    expect_responses(expected, "wrapped key first");
    close_connection(4'd4, 4'd7);
    expected = {word(RESULT_ACCEPT, 4'd3, 4'd7, 4'd7)};
    expect_responses(expected, "larger address next");
    close_connection(4'd3, 4'd7);
    expected = {word(RESULT_ACCEPT, 4'd1, 4'd7, 4'd7)};
    expect_responses(expected, "lower source on a tie");
    close_connection(4'd1, 4'd7);
    expected = {word(RESULT_ACCEPT, 4'd2, 4'd7, 4'd7)};
    expect_responses(expected, "last");
  endtask

  // Wide ports of four and two phys grant exactly their top rows, at every diagonal
  task automatic test_wide_ports(input int delay);
    logic [15:0][3:0] rates;
    logic [15:0][3:0] ports;
    logic [15:0] expected[$];
    for (int phy = 0; phy < 16; phy++) begin
      rates[phy] = 4'hC;
      ports[phy] = 4'(phy);
    end
    for (int phy = 12; phy < 16; phy++) begin
      ports[phy] = 4'd12;
    end
    ports[10] = 4'd10;
    ports[11] = 4'd10;
    restart();
    configure(16'h03FF, rates, ports);
    request(4'd0, 4'd12, 4'hB, 27'd60, 64'd0);
    request(4'd1, 4'd12, 4'hB, 27'd10, 64'd0);
    request(4'd2, 4'd12, 4'hB, 27'd50, 64'd0);
    request(4'd3, 4'd12, 4'hB, 27'd20, 64'd0);
    request(4'd4, 4'd12, 4'hB, 27'd40, 64'd0);
    request(4'd5, 4'd12, 4'hB, 27'd30, 64'd0);
    request(4'd6, 4'd10, 4'hB, 27'd30, 64'd0);
    request(4'd7, 4'd10, 4'hB, 27'd10, 64'd0);
    request(4'd8, 4'd10, 4'hB, 27'd20, 64'd0);
    step(delay);
    configure('1, rates, ports);
    step(20);
    check(responses.size() == 6, $sformatf("six grants (delay %0d)", delay));
    for (int index = 0; index < responses.size(); index++) begin
      logic [3:0] src;
      logic [3:0] phy;
      src = responses[index][7:4];
      phy = responses[index][11:8];
      check(responses[index][3:0] == RESULT_ACCEPT, "accept");
      if (responses[index][15:12] == 4'd12) begin
        check(src inside {4'd1, 4'd3, 4'd5, 4'd4} && phy >= 4'd12, $sformatf("port 12 grant %h", responses[index]));
      end else begin
        check(src inside {4'd7, 4'd8} && phy inside {4'd10, 4'd11},
              $sformatf("port 10 grant %h", responses[index]));
      end
    end
    check(status_connected == 16'hFDBA, "twelve phys connected");
    for (int phy = 0; phy < 16; phy++) begin
      if (status_connected[phy]) begin
        check(status_partner[status_partner[phy]] == 4'(phy), $sformatf("partner of %0d points back", phy));
      end
    end
    responses.delete();
  endtask

  // Crossing OPENs: the higher-ranked one claims the other's source, but only
  // once the victim's OPEN is ranked in the window
  task automatic test_crossing(input bit both_in_window);
    logic [15:0] expected[$];
    string place;
    place = both_in_window ? "in the window" : "on its way";
    $display("test: crossing OPENs, victim %s", place);
    restart();
    configure_narrow(4'hC);
    arrive(4'd4);
    arrive(4'd6);
    load(4'd4, 4'd6, 4'hC, 27'd10, 64'd0);
    if (!both_in_window) begin
      step(12);
      check(dropped == '0 && responses.size() == 0 && u_dut.reserved_q == '0,
            $sformatf("victim on its way not claimed (dropped %h)", dropped));
    end
    load(4'd6, 4'd4, 4'hC, 27'd20, 64'd0);
    expected = {word(RESULT_RETRY, 4'd6, 4'd0, 4'd4), word(RESULT_ACCEPT, 4'd4, 4'd6, 4'd6)};
    expect_responses(expected, "crossing");
    check(dropped == 16'h0040, $sformatf("victim %s dropped (%h)", place, dropped));
    check(status_connected == 16'h0050, "phys 4 and 6 connected");
    check(u_dut.reserved_q == '0, "reservation released");
  endtask

  // A cycle of four is resolved by the highest-ranked OPENs
  task automatic test_cycle_of_four();
    logic [15:0] expected[$];
    $display("test: cycle of four");
    restart();
    configure_narrow(4'hC);
    for (int phy = 0; phy < 4; phy++) begin
      arrive(4'(phy));
    end
    for (int phy = 0; phy < 4; phy++) begin
      load(4'(phy), 4'((phy + 1) % 4), 4'hC, 27'(phy + 1), 64'd0);
    end
    expected = {word(RESULT_RETRY, 4'd1, 4'd0, 4'd2), word(RESULT_RETRY, 4'd3, 4'd0, 4'd0),
                word(RESULT_ACCEPT, 4'd0, 4'd1, 4'd1), word(RESULT_ACCEPT, 4'd2, 4'd3, 4'd3)};
    expect_responses(expected, "cycle of four");
    check(pending_src == '0, "no pending source left");
  endtask

  // Rates that differ within a port grant only the top row per pass
  task automatic test_mixed_rates();
    logic [15:0][3:0] rates;
    logic [15:0][3:0] ports;
    logic [15:0] expected[$];
    $display("test: mixed rates in a wide port");
    for (int phy = 0; phy < 16; phy++) begin
      rates[phy] = 4'hC;
      ports[phy] = 4'(phy);
    end
    rates[10] = 4'h9;
    ports[11] = 4'd10;
    restart();
    configure(16'hF3FF, rates, ports);
    request(4'd0, 4'd10, 4'hC, 27'd1, 64'd0);
    request(4'd1, 4'd10, 4'h9, 27'd2, 64'd0);
    step(4);
    configure('1, rates, ports);
    step(20);
    check(grant_pulses == 2, $sformatf("two passes grant (%0d)", grant_pulses));
    expected = {word(RESULT_ACCEPT, 4'd0, 4'd11, 4'd10), word(RESULT_ACCEPT, 4'd1, 4'd10, 4'd10)};
    expect_responses(expected, "mixed rates");
  endtask

  // Configuration changes under pending OPENs: link down, lowered rate
  task automatic test_recheck();
    logic [15:0][3:0] rates;
    logic [15:0][3:0] ports;
    logic [15:0] expected[$];
    $display("test: configuration recheck and breaks");
    restart();
    configure_narrow(4'hC);
    request(4'd9, 4'd5, 4'hC, 27'd1, 64'd0);
    request(4'd12, 4'd10, 4'hC, 27'd1, 64'd0);
    expected = {word(RESULT_ACCEPT, 4'd9, 4'd5, 4'd5), word(RESULT_ACCEPT, 4'd12, 4'd10, 4'd10)};
    expect_responses(expected, "connections");
    request(4'd3, 4'd5, 4'hC, 27'd2, 64'd0);
    request(4'd2, 4'd10, 4'hC, 27'd2, 64'd0);
    step(10);
    check(responses.size() == 0, "both wait");
    for (int phy = 0; phy < 16; phy++) begin
      rates[phy] = 4'hC;
      ports[phy] = 4'(phy);
    end
    rates[10] = 4'h9;
    configure(16'hFFDF, rates, ports);
    check(seen_break_mask == 16'h0220, "phys 5 and 9 broke");
    check(seen_break_close == 16'h0200, "phy 9 sends a close");
    check(status_connected == 16'h1400, "connection 12 to 10 kept at the lower rate");
    expected = {word(RESULT_NO_DESTINATION, 4'd3, 4'd0, 4'd5), word(RESULT_BAD_RATE, 4'd2, 4'd0, 4'd10)};
    expect_responses(expected, "recheck");
    check(dropped == 16'h000C, $sformatf("rechecked OPENs dropped (%h)", dropped));
    check(u_dut.closing_q == 16'h0200, "phy 9 busy until its close leaves");
    check(rx_drop == 16'h0200, "phy 9 drains its own direction");
    close_sent = 16'h0200;
    step();
    close_sent = '0;
    step();
    check(u_dut.closing_q == '0 && u_dut.busy == 16'h1600, "phy 9 still drains after its close left");
    pulse_rx_close(16'h0200);
    check(rx_drop == '0 && u_dut.busy == 16'h1400, "phy 9 idle after its own close");
  endtask

  // The FIFO holds 16 words plus the output register and keeps their order
  task automatic test_fifo();
    int taken;
    $display("test: response FIFO under backpressure");
    restart();
    configure_narrow(4'hC);
    resp_ready = 1'b0;
    taken = 0;
    for (int index = 0; index < 20; index++) begin
      qrej_valid = 1'b1;
      qrej_result = RESULT_RETRY;
      qrej_src = 4'(index);
      qrej_port = 4'(index + 3);
      qrej_clear_pending = 1'b0;
      @(posedge clk);
      if (qrej_ready) begin
        taken++;
      end
      step();
    end
    qrej_valid = 1'b0;
    check(taken == 17, $sformatf("17 words held (%0d)", taken));
    check(!resp_room, "no room for a queue reject in a full FIFO");
    resp_ready = 1'b1;
    step(20);
    check(resp_room, "room again after the FIFO drained");
    check(responses.size() == 17, "all held words leave");
    for (int index = 0; index < responses.size(); index++) begin
      check(responses[index] == word(RESULT_RETRY, 4'(index), 4'd0, 4'(index + 3)), "order kept");
    end
    responses.delete();
  endtask

  // Eight grants in one pass drain in order under response backpressure
  task automatic test_eight_grants();
    logic [15:0][3:0] rates;
    logic [15:0][3:0] ports;
    logic [15:0] expected[$];
    $display("test: eight grants in one pass");
    for (int phy = 0; phy < 16; phy++) begin
      rates[phy] = 4'hC;
      ports[phy] = 4'(phy);
    end
    restart();
    configure(16'h00FF, rates, ports);
    for (int phy = 0; phy < 8; phy++) begin
      request(4'(phy), 4'(phy + 8), 4'hC, 27'(phy), 64'd0);
    end
    expected = {};
    for (int phy = 0; phy < 8; phy++) begin
      expected.push_back(word(RESULT_ACCEPT, 4'(phy), 4'(phy + 8), 4'(phy + 8)));
    end
    fork
      configure('1, rates, ports);
      repeat (60) begin
        resp_ready = ($urandom_range(0, 2) != 0);
        step();
      end
    join
    resp_ready = 1'b1;
    check(grant_pulses == 1, $sformatf("one pass grants all eight (%0d)", grant_pulses));
    expect_responses(expected, "eight grants");
    check(status_connected == '1, "sixteen phys connected");
  endtask

  // Fill the response FIFO with retries for phy 15 while responses are held back
  task automatic fill_fifo();
    qrej_valid = 1'b1;
    qrej_result = RESULT_RETRY;
    qrej_src = 4'd15;
    qrej_port = 4'd15;
    qrej_clear_pending = 1'b0;
    repeat (17) begin
      @(posedge clk);
      check(qrej_ready, "filler taken");
      step();
    end
    qrej_valid = 1'b0;
  endtask

  // A claimant whose destination goes away is rejected and frees its reservation
  task automatic test_reservation_recheck();
    logic [15:0][3:0] rates;
    logic [15:0][3:0] ports;
    logic [15:0] expected[$];
    $display("test: claimant rejected by a recheck");
    restart();
    configure_narrow(4'hC);
    resp_ready = 1'b0;
    fill_fifo();
    arrive(4'd4);
    arrive(4'd6);
    load(4'd4, 4'd6, 4'hC, 27'd10, 64'd0);
    load(4'd6, 4'd4, 4'hC, 27'd20, 64'd0);
    step(10);
    check(u_dut.reserved_q == 16'h0040, "phy 6 reserved for the claimant");
    for (int phy = 0; phy < 16; phy++) begin
      rates[phy] = 4'hC;
      ports[phy] = 4'(phy);
    end
    configure(16'hFFBF, rates, ports);
    check(u_dut.reserved_q == '0, "reservation released by the reject");
    resp_ready = 1'b1;
    expected = {word(RESULT_RETRY, 4'd6, 4'd0, 4'd4), word(RESULT_NO_DESTINATION, 4'd4, 4'd0, 4'd6)};
    for (int index = 0; index < 17; index++) begin
      expected.push_back(word(RESULT_RETRY, 4'd15, 4'd0, 4'd15));
    end
    expect_responses(expected, "claimant rejected");
    check(dropped == 16'h0050, $sformatf("victim and claimant dropped (%h)", dropped));
    check(pending_src == '0 && status_connected == '0, "nothing pending or connected");
  endtask

  // Offer a recheck reject of a queued OPEN as the queue does: hold it until
  // it moves, and withdraw it when the allocator drops the same source
  task automatic offer_recheck_reject(input logic [3:0] src, input logic [3:0] port, output bit moved);
    moved = 1'b0;
    if (dropped[src]) begin
      return;
    end
    qrej_valid = 1'b1;
    qrej_result = RESULT_NO_DESTINATION;
    qrej_src = src;
    qrej_port = port;
    qrej_clear_pending = 1'b1;
    forever begin
      @(posedge clk);
      if (qrej_ready) begin
        moved = 1'b1;
        break;
      end
      if (drop_src[src]) begin
        break;
      end
    end
    step();
    qrej_valid = 1'b0;
  endtask

  // A queued OPEN is never claimed, so the queue's own recheck reject of it
  // always moves, and the waiting OPEN then takes the phy
  task automatic test_claim_meets_recheck(input int delay);
    logic [15:0] expected[$];
    bit moved;
    restart();
    configure_narrow(4'hC);
    arrive(4'd4);
    arrive(4'd6);
    fork
      load(4'd4, 4'd6, 4'hC, 27'd10, 64'd0);
      begin
        step(delay);
        offer_recheck_reject(4'd6, 4'd4, moved);
      end
    join
    check(moved, $sformatf("recheck reject moved (delay %0d)", delay));
    expected = {word(RESULT_NO_DESTINATION, 4'd6, 4'd0, 4'd4), word(RESULT_ACCEPT, 4'd4, 4'd6, 4'd6)};
    expect_responses(expected, $sformatf("queued OPEN meets its recheck reject (delay %0d)", delay));
    check(dropped == '0, $sformatf("queued OPEN not claimed (delay %0d)", delay));
    check(pending_src == '0, "no pending source left");
  endtask

  // A granted phy is closed and drains at a break exactly when a dword of its
  // frame has shown on its tx, whether or not the forward has finished.
  // frame_shown stands for its rate matcher.
  task automatic test_break_before_frame();
    logic [15:0] expected[$];
    $display("test: break before and after the frame showed on the granted phy");
    restart();
    configure_narrow(4'hC);
    request(4'd0, 4'd5, 4'hC, 27'd1, 64'd0);
    expected = {word(RESULT_ACCEPT, 4'd0, 4'd5, 4'd5)};
    expect_responses(expected, "connection 0 to 5");
    links_down(16'h0001);
    check(seen_break_mask == 16'h0021, $sformatf("phys 0 and 5 broke (%h)", seen_break_mask));
    check(seen_break_hold == 16'h0020, "phy 5 holds its transmit register");
    check(seen_break_close == '0 && seen_break_close_shown == 16'h0020,
          "phy 5 is closed only if its frame has shown");
    check(rx_drop == '0 && u_dut.busy == 16'h0020, "phy 5 waits for its transmit register only");
    pulse_close_sent(16'h0020);
    check(u_dut.busy == '0, "phy 5 idle once its transmit register emptied");

    $display("  frame forwarded, none of it shown");
    clear_breaks();
    configure_narrow(4'hC);
    request(4'd1, 4'd5, 4'hC, 27'd2, 64'd0);
    expected = {word(RESULT_ACCEPT, 4'd1, 4'd5, 4'd5)};
    expect_responses(expected, "connection 1 to 5");
    pulse_fwd_done(4'd1);
    links_down(16'h0002);
    check(seen_break_close == '0 && seen_break_close_shown == 16'h0020, "no close ordered for phy 5");
    check(rx_drop == '0 && u_dut.busy == 16'h0020, "phy 5 does not drain a frame that never showed");
    pulse_close_sent(16'h0020);
    check(u_dut.busy == '0, "phy 5 idle once its held idle left");

    $display("  frame shown while it is still forwarded");
    clear_breaks();
    configure_narrow(4'hC);
    request(4'd2, 4'd5, 4'hC, 27'd3, 64'd0);
    expected = {word(RESULT_ACCEPT, 4'd2, 4'd5, 4'd5)};
    expect_responses(expected, "connection 2 to 5");
    step(4);
    frame_shown[5] = 1'b1;
    step(4);
    links_down(16'h0004);
    check(seen_break_close == '0 && seen_break_close_shown == 16'h0020, "phy 5 closed by its rate matcher");
    check(rx_drop == 16'h0020, "phy 5 drains after part of its frame showed");
    request(4'd3, 4'd5, 4'hC, 27'd4, 64'd0);
    step(10);
    check(responses.size() == 0, "port 5 waits while phy 5 drains");
    pulse_close_sent(16'h0020);
    pulse_rx_close(16'h0020);
    frame_shown[5] = 1'b0;
    expected = {word(RESULT_ACCEPT, 4'd3, 4'd5, 4'd5)};
    expect_responses(expected, "port 5 granted after the drain");

    $display("  frame dword loaded in the cycle of the break");
    clear_breaks();
    fork
      links_down(16'h0008);
      begin
        @(posedge clk iff u_dut.apply_now);
        frame_shown[5] <= 1'b1;
      end
    join
    check(seen_break_close_shown == 16'h0020, "phy 5 decided on its rate matcher's flag");
    check(rx_drop == 16'h0020, "phy 5 drains after a frame dword loaded with the break");
    pulse_close_sent(16'h0020);
    pulse_rx_close(16'h0020);
    frame_shown[5] = 1'b0;
    check(u_dut.busy == '0, "phy 5 idle after its own close");

    $display("  frame shown after the forward");
    clear_breaks();
    configure_narrow(4'hC);
    request(4'd4, 4'd5, 4'hC, 27'd5, 64'd0);
    expected = {word(RESULT_ACCEPT, 4'd4, 4'd5, 4'd5)};
    expect_responses(expected, "connection 4 to 5");
    pulse_fwd_done(4'd4);
    step(2);
    frame_shown[5] = 1'b1;
    step(4);
    links_down(16'h0010);
    check(seen_break_close == 16'h0020, "phy 5 closes after its frame showed");
    check(rx_drop == 16'h0020, "phy 5 drains");
    pulse_close_sent(16'h0020);
    step(10);
    check(u_dut.busy == 16'h0020, "phy 5 waits for its own close");
    pulse_rx_close(16'h0020);
    frame_shown[5] = 1'b0;
    check(u_dut.busy == '0, "phy 5 idle after its own close");
  endtask

  // A phy whose port changes with its link up keeps its transmit register
  // until taken and gets no close. Its partner closes and drains.
  task automatic test_port_change();
    logic [15:0] expected[$];
    logic [15:0][3:0] rates;
    logic [15:0][3:0] ports;
    $display("test: port change with the link up");
    restart();
    configure_narrow(4'hC);
    request(4'd2, 4'd9, 4'hC, 27'd1, 64'd0);
    expected = {word(RESULT_ACCEPT, 4'd2, 4'd9, 4'd9)};
    expect_responses(expected, "connection 2 to 9");
    pulse_fwd_done(4'd2);
    frame_shown[9] = 1'b1;
    step(4);
    for (int phy = 0; phy < 16; phy++) begin
      rates[phy] = 4'hC;
      ports[phy] = 4'(phy);
    end
    ports[9] = 4'd3;
    configure('1, rates, ports);
    check(seen_break_mask == 16'h0204, $sformatf("phys 2 and 9 broke (%h)", seen_break_mask));
    check(seen_break_hold == 16'h0204, "both phys hold their transmit registers");
    check(seen_break_close == 16'h0004 && seen_break_close_shown == '0, "only phy 2 gets a close");
    check(rx_drop == 16'h0004, "only phy 2 drains");
    check(u_dut.busy == 16'h0204, "phy 9 waits for its transmit register");
    pulse_close_sent(16'h0200);
    frame_shown[9] = 1'b0;
    check(u_dut.busy == 16'h0004, "phy 9 idle once its dword left");
    pulse_close_sent(16'h0004);
    pulse_rx_close(16'h0004);
    check(u_dut.busy == '0, "phy 2 idle after its own close");
  endtask

  // The partner of a broken phy gets no second close once the direction
  // into it has ended, and does not drain once its own close was taken
  task automatic test_break_after_close();
    logic [15:0] expected[$];
    $display("test: break after a close");
    restart();
    configure_narrow(4'hC);
    request(4'd3, 4'd6, 4'hC, 27'd1, 64'd0);
    request(4'd7, 4'd8, 4'hC, 27'd1, 64'd0);
    expected = {word(RESULT_ACCEPT, 4'd3, 4'd6, 4'd6), word(RESULT_ACCEPT, 4'd7, 4'd8, 4'd8)};
    expect_responses(expected, "connections 3 to 6 and 7 to 8");
    pulse_fwd_done(4'd3);
    pulse_fwd_done(4'd7);
    frame_shown = 16'h0140;
    pulse_rx_close(16'h0108);
    pulse_close_sent(16'h0040);
    links_down(16'h0088);
    check(seen_break_mask == 16'h01C8, $sformatf("both connections broke (%h)", seen_break_mask));
    check(seen_break_hold == 16'h0100, "only phy 8 holds its transmit register");
    check(seen_break_close == 16'h0100, "no second close for phy 6");
    check(rx_drop == 16'h0040, "phy 6 drains, phy 8 has sent its close");
    pulse_close_sent(16'h0100);
    check(u_dut.busy == 16'h0040, "phy 8 idle after its close left");
    pulse_rx_close(16'h0040);
    check(u_dut.busy == '0 && rx_drop == '0, "phy 6 idle after its own close");
  endtask

  // A configuration update retries every pending OPEN whose source link is
  // down, ahead of any other reject
  task automatic test_source_down();
    logic [15:0] expected[$];
    $display("test: pending OPENs of a source whose link went down");
    restart();
    configure_narrow(4'hC);
    request(4'd4, 4'd9, 4'hC, 27'd1, 64'd0);
    request(4'd13, 4'd12, 4'hC, 27'd1, 64'd0);
    expected = {word(RESULT_ACCEPT, 4'd4, 4'd9, 4'd9), word(RESULT_ACCEPT, 4'd13, 4'd12, 4'd12)};
    expect_responses(expected, "phys 9 and 12 busy");
    request(4'd2, 4'd9, 4'hC, 27'd5, 64'd0);
    request(4'd11, 4'd12, 4'hC, 27'd5, 64'd0);
    request(4'd10, 4'd9, 4'hC, 27'd6, 64'd0);
    step(10);
    check(responses.size() == 0, "three OPENs wait");
    links_down(16'h1804);
    expected = {word(RESULT_RETRY, 4'd2, 4'd0, 4'd9), word(RESULT_RETRY, 4'd11, 4'd0, 4'd12)};
    expect_responses(expected, "retries for sources whose link is down");
    check(dropped == 16'h0804, $sformatf("frames of the retried OPENs dropped (%h)", dropped));
    check(pending_src == 16'h0400, "the OPEN of phy 10 still waits");
  endtask

  // The OPEN of phy 4 waits for held phy 10 and ranks above that of phy 6,
  // which waits for phy 4, so phy 6 must not claim phy 4
  task automatic test_victim_above();
    logic [15:0] expected[$];
    $display("test: no claim of an OPEN that ranks above");
    restart();
    configure_narrow(4'hC);
    request(4'd11, 4'd10, 4'hC, 27'd1, 64'd0);
    expected = {word(RESULT_ACCEPT, 4'd11, 4'd10, 4'd10)};
    expect_responses(expected, "phy 10 held");
    request(4'd4, 4'd10, 4'hC, 27'd10, 64'd0);
    request(4'd6, 4'd4, 4'hC, 27'd20, 64'd0);
    step(20);
    check(responses.size() == 0 && dropped == '0 && u_dut.reserved_q == '0, "phy 4 not claimed");
    close_connection(4'd11, 4'd10);
    expected = {word(RESULT_ACCEPT, 4'd4, 4'd10, 4'd10)};
    expect_responses(expected, "phy 4 takes phy 10", 40);
    close_connection(4'd4, 4'd10);
    expected = {word(RESULT_ACCEPT, 4'd6, 4'd4, 4'd4)};
    expect_responses(expected, "phy 6 takes phy 4", 40);
  endtask

  // Rank order of the design: earlier key modulo 2^27, then larger address, then lower source
  function automatic bit ranks_above(input logic [KEY_W-1:0] first_key, input logic [SAS_W-1:0] first_sas,
                                     input int first_src, input logic [KEY_W-1:0] second_key,
                                     input logic [SAS_W-1:0] second_sas, input int second_src);
    logic [KEY_W-1:0] difference;
    difference = first_key - second_key;
    if (first_key != second_key) begin
      return difference[KEY_W-1];
    end
    if (first_sas != second_sas) begin
      return first_sas > second_sas;
    end
    return first_src < second_src;
  endfunction

  // Sixteen pending OPENs fill the window, slot n holding the OPEN of phy n.
  // They are loaded from phy 15 down, so a ranker of eight compares most loads
  // with ranked slots in both of its steps. Two pairs have equal keys and
  // addresses, one of them split across the two halves of the window.
  task automatic test_full_window();
    int order [16];
    logic [KEY_W-1:0] keys [16];
    logic [SAS_W-1:0] addresses [16];
    int ranked [$];
    int position;
    int wrong_pairs;
    logic [15:0] expected[$];
    $display("test: sixteen pending OPENs, ranked and granted in rank order");
    order = '{15, 14, 13, 12, 11, 10, 9, 7, 6, 5, 4, 3, 2, 1, 0, 8};
    keys = '{27'h7FF_FFF0, 27'd50, 27'd45, 27'd30, 27'd45, 27'd5, 27'd50, 27'd10,
             27'd100, 27'd50, 27'd70, 27'd30, 27'd30, 27'd60, 27'd20, 27'd40};
    addresses = '{64'd0, 64'd1, 64'd0, 64'd9, 64'd0, 64'd0, 64'd2, 64'd0,
                  64'd0, 64'd2, 64'd0, 64'd5, 64'd5, 64'd0, 64'd0, 64'd0};
    restart();
    configure_narrow(4'hC);

    // Announce all sixteen, then load all but the OPEN of phy 8
    for (int index = 0; index < 16; index++) begin
      arrive(4'(order[index]));
    end
    check(pending_src == '1, "sixteen pending sources");
    for (int index = 0; index < 15; index++) begin
      load(4'(order[index]), 4'd8, 4'hC, keys[order[index]], addresses[order[index]]);
    end
    step(12);
    check(responses.size() == 0 && dropped == '0 && u_dut.reserved_q == '0,
          "phy 8 not claimed while its OPEN is on its way");
    check(u_dut.slot_valid_q == 16'hFEFF && (u_dut.slot_ranked_q & 16'hFEFF) == 16'hFEFF, "fifteen slots ranked");

    // Load the lowest-ranked OPEN into slot 8 and compare every pair
    load(4'd8, 4'd9, 4'hC, keys[8], addresses[8]);
    step(RANK_STEPS);
    check(u_dut.slot_valid_q[8] == 1'b0 || u_dut.slot_ranked_q[8], "slot 8 ranked");
    wrong_pairs = 0;
    for (int first = 0; first < 16; first++) begin
      for (int second = 0; second < 16; second++) begin
        bit above;
        if (first == second) begin
          continue;
        end
        above = ranks_above(keys[first], addresses[first], first, keys[second], addresses[second], second);
        if (u_dut.precedence[first][second] != above) begin
          wrong_pairs++;
          $display("  slot %0d above slot %0d: %0d, expected %0d", first, second,
                   u_dut.precedence[first][second], above);
        end
      end
    end
    check(wrong_pairs == 0, $sformatf("precedence of all 240 slot pairs (%0d wrong)", wrong_pairs));

    // Sort the sources into rank order
    for (int source = 0; source < 16; source++) begin
      position = 0;
      while (position < ranked.size()
             && ranks_above(keys[ranked[position]], addresses[ranked[position]], ranked[position],
                            keys[source], addresses[source], source)) begin
        position++;
      end
      ranked.insert(position, source);
    end
    check(ranked[0] == 0 && ranked[15] == 8, "wrapped key first, phy 8 last");

    // The top OPEN claims phy 8, then the others take it in rank order
    expected = {word(RESULT_RETRY, 4'd8, 4'd0, 4'd9), word(RESULT_ACCEPT, 4'(ranked[0]), 4'd8, 4'd8)};
    expect_responses(expected, "claim of phy 8 by the top OPEN");
    for (int rank = 1; rank < 15; rank++) begin
      close_connection(4'(ranked[rank - 1]), 4'd8);
      expected = {word(RESULT_ACCEPT, 4'(ranked[rank]), 4'd8, 4'd8)};
      expect_responses(expected, $sformatf("OPEN ranked %0d", rank + 1), 40);
    end
    check(pending_src == '0, "no OPEN left waiting");
  endtask

  // Ten OPENs wait for a held phy while an OPEN for a free phy, ranked last,
  // is accepted as fast as an uncontended one
  task automatic test_free_phy_behind_held(input int offset);
    int start;
    int latency;
    logic [15:0] expected[$];
    $display("test: OPEN for a free phy behind ten waiting OPENs, offset %0d", offset);
    restart();
    configure_narrow(4'hC);
    request(4'd0, 4'd1, 4'hC, 27'd1, 64'd0);
    expected = {word(RESULT_ACCEPT, 4'd0, 4'd1, 4'd1)};
    expect_responses(expected, "phy 1 held");
    for (int source = 2; source < 12; source++) begin
      request(4'(source), 4'd1, 4'hC, 27'(10 + source), 64'd0);
    end
    step(8 + offset);
    check(responses.size() == 0 && $countones(u_dut.slot_valid_q) == 10, "ten OPENs wait in the window");
    arrive(4'd12);
    start = cycle;
    fork
      load(4'd12, 4'd13, 4'hC, 27'd100, 64'd0);
      begin
        while (!resp_valid) @(negedge clk);
        latency = cycle - start;
      end
    join
    $display("  load offered to resp_valid: %0d cycles", latency);
    check(latency <= 9, $sformatf("OPEN for phy 13 accepted within 9 cycles (%0d)", latency));
    expected = {word(RESULT_ACCEPT, 4'd12, 4'd13, 4'd13)};
    expect_responses(expected, "free phy");
    check(pending_src == 16'h0FFC, "the ten OPENs still wait");
    close_connection(4'd0, 4'd1);
    expected = {word(RESULT_ACCEPT, 4'd2, 4'd1, 4'd1)};
    expect_responses(expected, "top waiting OPEN takes phy 1", 40);
  endtask

  // Phy 4 claims phy 6, whose retry is held until the FIFO drains. Phy 6 sends
  // a new OPEN as soon as it is no longer pending, which ends the reservation:
  // kind 0 ranks above the claimant and opens port 4, kind 1 ranks above and
  // opens free phy 10, kind 2 ranks below and opens port 4. When the arrival
  // falls in the first cycle of the pass that grants the claimant, the grant
  // stands, as for any phy that sends an OPEN while a pass reads it.
  task automatic test_reservation_end(input int kind, input int hold, output bit raced);
    logic [3:0] new_port;
    logic [KEY_W-1:0] new_key;
    logic [15:0] expected[$];
    int waited;
    string outcome;
    new_port = (kind == 1) ? 4'd10 : 4'd4;
    new_key = (kind == 2) ? 27'd30 : 27'd5;
    restart();
    configure_narrow(4'hC);
    resp_ready = 1'b0;
    fill_fifo();
    arrive(4'd4);
    arrive(4'd6);
    load(4'd4, 4'd6, 4'hC, 27'd10, 64'd0);
    load(4'd6, 4'd4, 4'hC, 27'd20, 64'd0);
    step(10);
    check(u_dut.reserved_q == 16'h0040 && pending_src == 16'h0050, "phy 6 reserved with its retry held");

    // Release the FIFO and send the new OPEN in the first cycle phy 6 is free
    step(hold);
    resp_ready = 1'b1;
    waited = 0;
    while (pending_src[6] && waited < 100) begin
      step();
      waited++;
    end
    check(!pending_src[6], "retry of phy 6 drained");
    arrive(4'd6);
    raced = u_dut.pass_p1_q && u_dut.grant_sources[4];
    check(u_dut.reserved_q == '0 && u_dut.reserve_valid_q == '0, "reservation ended by the new OPEN");
    outcome = raced ? "claimant granted in the pass that read phy 6 free" : "reservation ended before the grant";
    $display("  hold %0d: %s", hold, outcome);
    dropped[6] = 1'b0;
    load(4'd6, new_port, 4'hC, new_key, 64'd0);

    expected = {word(RESULT_RETRY, 4'd6, 4'd0, 4'd4)};
    for (int index = 0; index < 17; index++) begin
      expected.push_back(word(RESULT_RETRY, 4'd15, 4'd0, 4'd15));
    end
    if (raced) begin
      expected.push_back(word(RESULT_ACCEPT, 4'd4, 4'd6, 4'd6));
      expect_responses(expected, $sformatf("kind %0d, claimant granted in the race", kind));
      close_connection(4'd4, 4'd6);
      expected = {word(RESULT_ACCEPT, 4'd6, new_port, new_port)};
      expect_responses(expected, $sformatf("kind %0d, new OPEN after the connection", kind));
    end else if (kind == 0) begin
      expected.push_back(word(RESULT_RETRY, 4'd4, 4'd0, 4'd6));
      expected.push_back(word(RESULT_ACCEPT, 4'd6, 4'd4, 4'd4));
      expect_responses(expected, "new OPEN above the claimant claims phy 4");
      check(status_connected == 16'h0050, "phys 6 and 4 connected");
    end else if (kind == 1) begin
      expected.push_back(word(RESULT_ACCEPT, 4'd6, 4'd10, 4'd10));
      expect_responses(expected, "new OPEN above the claimant takes phy 10");
      check(pending_src == 16'h0010, "claimant waits for phy 6");
      close_connection(4'd6, 4'd10);
      expected = {word(RESULT_ACCEPT, 4'd4, 4'd6, 4'd6)};
      expect_responses(expected, "claimant takes phy 6 after the connection");
    end else begin
      expected.push_back(word(RESULT_RETRY, 4'd6, 4'd0, 4'd4));
      expected.push_back(word(RESULT_ACCEPT, 4'd4, 4'd6, 4'd6));
      expect_responses(expected, "new OPEN below the claimant is claimed again");
    end
    check(pending_src == '0 && u_dut.reserved_q == '0, $sformatf("kind %0d, hold %0d: no OPEN left waiting", kind, hold));
  endtask

  // Phy 1 claims phy 5 of port {5, 6} while phy 6 is connected, and an update
  // then moves phy 5 into port 7 (kind 0) or drops its rate below the
  // claimant's (kind 1), and brings phy 3 into port 5. The update ends the
  // reservation, so phy 2, which ranks above the claimant and can use phy 5,
  // takes it once the held retry drains, and the claimant claims phy 3, whose
  // own OPEN ranks below it.
  task automatic test_update_ends_reservation(input int kind);
    logic [15:0][3:0] rates;
    logic [15:0][3:0] ports;
    logic [3:0] new_port;
    logic [3:0] new_rate;
    logic [15:0] expected[$];
    int waited;
    string change;
    change = (kind == 0) ? "phy 5 moves into port 7" : "phy 5 drops below the claimant's rate";
    $display("test: update ends a reservation, %s", change);
    new_port = (kind == 0) ? 4'd7 : 4'd5;
    new_rate = (kind == 0) ? 4'hC : 4'h9;
    for (int phy = 0; phy < 16; phy++) begin
      rates[phy] = 4'hC;
      ports[phy] = 4'(phy);
    end
    ports[6] = 4'd5;
    restart();
    configure('1, rates, ports);

    // Connect phys 6, 7 and 13
    request(4'd6, 4'd12, 4'hC, 27'd1, 64'd0);
    request(4'd7, 4'd11, 4'hC, 27'd1, 64'd0);
    request(4'd14, 4'd13, 4'hC, 27'd1, 64'd0);
    expected = {word(RESULT_ACCEPT, 4'd6, 4'd12, 4'd12), word(RESULT_ACCEPT, 4'd7, 4'd11, 4'd11),
                word(RESULT_ACCEPT, 4'd14, 4'd13, 4'd13)};
    expect_responses(expected, "phys 6, 7 and 13 connected");

    // Queue two victims, hold the responses, then let phy 1 claim phy 5
    request(4'd5, 4'd13, 4'hC, 27'd20, 64'd0);
    request(4'd3, 4'd13, 4'hC, 27'd30, 64'd0);
    resp_ready = 1'b0;
    fill_fifo();
    request(4'd1, 4'd5, 4'hC, 27'd10, 64'd0);
    step(10);
    check(u_dut.reserved_q == 16'h0020 && pending_src == 16'h002A, "phy 5 reserved for phy 1 with its retry held");

    // Apply the update and check the reservation at once, while the walk runs
    ports[5] = new_port;
    rates[5] = new_rate;
    ports[3] = 4'd5;
    cfg_link_up = '1;
    cfg_link_rate = rates;
    cfg_port = ports;
    cfg_valid = 1'b1;
    waited = 0;
    while (!cfg_applied && waited < 100) begin
      step();
      waited++;
    end
    check(cfg_applied, "configuration applied");
    cfg_valid = 1'b0;
    check(u_dut.reserved_q == '0 && u_dut.reserve_valid_q == '0,
          $sformatf("kind %0d: update ends the reservation of phy 5 (reserved %h)", kind, u_dut.reserved_q));

    // Phy 2 ranks above the claimant and waits for phy 5. No pass runs until
    // the held retry drains, so the claimant claims phy 3 only after that.
    request(4'd2, new_port, new_rate, 27'd2, 64'd0);
    step(WINDOW);
    check(responses.size() == 0 && u_dut.reserved_q == '0, "nothing claimed or answered while the retry is held");
    resp_ready = 1'b1;
    expected = {word(RESULT_RETRY, 4'd5, 4'd0, 4'd13), word(RESULT_RETRY, 4'd3, 4'd0, 4'd13),
                word(RESULT_ACCEPT, 4'd2, 4'd5, new_port), word(RESULT_ACCEPT, 4'd1, 4'd3, 4'd5)};
    for (int index = 0; index < 17; index++) begin
      expected.push_back(word(RESULT_RETRY, 4'd15, 4'd0, 4'd15));
    end
    expect_responses(expected, $sformatf("kind %0d: phy 2 takes phy 5, phy 1 takes phy 3", kind));
    check(pending_src == '0 && u_dut.reserved_q == '0, $sformatf("kind %0d: no OPEN left waiting", kind));
    check(status_connected[6] && status_partner[6] == 4'd12, $sformatf("kind %0d: phy 6 still connected to phy 12", kind));
  endtask

  initial begin
    // Start with an unknown reset, as the reset synchronizer's flops do
    step(3);
    $display("allocator unit test, window of %0d slots, ranker of %0d", WINDOW, RANK_SLOTS);
    test_uncontended(0);
    test_uncontended(1);
    test_ranking();
    $display("test: wide ports of four and two phys");
    for (int delay = 0; delay < 32; delay++) begin
      test_wide_ports(delay);
    end
    check(diagonals_seen == '1, $sformatf("every priority diagonal granted (%h)", diagonals_seen));
    test_crossing(1'b1);
    test_crossing(1'b0);
    test_cycle_of_four();
    test_mixed_rates();
    test_recheck();
    test_break_before_frame();
    test_port_change();
    test_break_after_close();
    test_source_down();
    test_fifo();
    test_eight_grants();
    test_reservation_recheck();
    $display("test: queued OPEN against its recheck reject");
    for (int delay = 0; delay < 12; delay++) begin
      test_claim_meets_recheck(delay);
    end
    test_victim_above();
    test_full_window();
    test_free_phy_behind_held(0);
    test_free_phy_behind_held(1);
    for (int kind = 0; kind < 3; kind++) begin
      int ended;
      bit raced;
      $display("test: reservation ended by a new OPEN, kind %0d", kind);
      ended = 0;
      for (int hold = 0; hold < 4; hold++) begin
        test_reservation_end(kind, hold, raced);
        ended += int'(!raced);
      end
      check(ended > 0, $sformatf("kind %0d: a new OPEN ended a reservation before the grant", kind));
    end
    test_update_ends_reservation(0);
    test_update_ends_reservation(1);
    check(rank_timings >= 100, $sformatf("%0d loads timed in the ranker", rank_timings));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "allocator unit test failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "allocator unit test timed out");
  end

endmodule
