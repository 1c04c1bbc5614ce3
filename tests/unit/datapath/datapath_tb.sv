// Data path unit testbench

`timescale 1ns / 1ps

module datapath_tb;
  import ecm_pkg::*;

  localparam realtime CORE_PERIOD = 1.111ns;
  localparam int RING_BITS = BUFFER_DWORDS * FLIT_W;
  localparam int LATENCY_LIMIT = 8;
  localparam int THROUGHPUT_LIMIT = 666;
  localparam int WATCHDOG_CYCLES = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(CORE_PERIOD / 2) clk = ~clk;

  // Device under test: the crossbar and eight rate matcher pairs
  logic [NUM_PHYS-1:0]         rx_valid = '0;
  logic [NUM_PHYS*DWORD_W-1:0] rx_data = '0;
  logic [NUM_PHYS*TAG_W-1:0]   rx_tag = '0;
  logic [NUM_PHYS-1:0]         rx_ready;
  logic [NUM_PHYS-1:0]         connect_mask = '0;
  logic [NUM_PHYS*PHY_W-1:0]   connect_partner = '0;
  logic [NUM_PHYS-1:0]         rx_open = '0;
  logic [NUM_PHYS-1:0]         rx_drop = '0;
  logic [NUM_PHYS-1:0]         tx_open = '0;
  logic [NUM_PHYS-1:0]         break_mask = '0;
  logic [NUM_PHYS-1:0]         break_hold = '0;
  logic [NUM_PHYS-1:0]         break_close = '0;
  logic [NUM_PHYS-1:0]         break_close_shown = '0;
  logic [NUM_PHYS-1:0]         frame_shown;
  logic                        fwd_valid = 1'b0;
  logic [PHY_W-1:0]            fwd_phy = '0;
  logic [DWORD_W-1:0]          fwd_dword = '0;
  logic [NUM_PHYS-1:0]         credit;
  logic [NUM_PHYS-1:0]         wr_valid;
  logic [NUM_PHYS*FLIT_W-1:0]  wr_flit;
  logic [NUM_PHYS-1:0]         rx_close;
  logic [NUM_PHYS-1:0]         close_sent;
  logic [NUM_PHYS-1:0]         tx_valid;
  logic [NUM_PHYS*DWORD_W-1:0] tx_data;
  logic [NUM_PHYS*TAG_W-1:0]   tx_tag;
  logic [NUM_PHYS-1:0]         tx_ready = '0;
  logic [NUM_PHYS-1:0]         accept_wait = '0;

  ecm_crossbar u_crossbar (
    .clk             (clk),
    .rst             (rst),
    .rx_valid        (rx_valid),
    .rx_data         (rx_data),
    .rx_tag          (rx_tag),
    .rx_ready        (rx_ready),
    .connect_mask    (connect_mask),
    .connect_partner (connect_partner),
    .rx_open         (rx_open),
    .rx_drop         (rx_drop),
    .break_mask      (break_mask),
    .fwd_valid       (fwd_valid),
    .fwd_phy         (fwd_phy),
    .fwd_dword       (fwd_dword),
    .credit          (credit),
    .wr_valid        (wr_valid),
    .wr_flit         (wr_flit),
    .rx_close        (rx_close)
  );

  // Watch the SRAM write pins of every pair
  logic [7:0]  sram_write_enable;
  logic [6:0]  sram_write_address [8];
  logic [63:0] sram_write_mask [8];

  ecm_rate_matcher_pair u_matcher_pair [7:0] (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .wr_valid   (wr_valid),
    .wr_flit    (wr_flit),
    .credit     (credit),
    .tx_open    (tx_open),
    .flush      (break_mask),
    .hold       (break_hold),
    .send_close (break_close),
    .close_if_shown (break_close_shown),
    .accept_wait(accept_wait),
    .close_sent (close_sent),
    .frame_shown (frame_shown),
    .tx_valid   (tx_valid),
    .tx_data    (tx_data),
    .tx_tag     (tx_tag),
    .tx_ready   (tx_ready)
  );

  for (genvar k = 0; k < 8; k++) begin : g_sram
    assign sram_write_enable[k] = u_matcher_pair[k].u_sram.write_enable;
    assign sram_write_address[k] = u_matcher_pair[k].u_sram.write_address;
    assign sram_write_mask[k] = u_matcher_pair[k].u_sram.write_mask;
  end

  // Results
  int checks_failed = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  int cycle = 0;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      checks_failed++;
      if (checks_failed <= 20)
        $display("  FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_test(string name, int failed_before);
    if (checks_failed == failed_before) begin
      tests_passed++;
      $display("PASS %s", name);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d checks)", name, checks_failed - failed_before);
    end
  endtask

  // Stimulus state
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_PATTERN, READY_LOW} ready_mode_t;

  logic [FLIT_W-1:0] rx_queue [NUM_PHYS][$];
  int                offer_percent [NUM_PHYS];
  ready_mode_t       ready_mode = READY_ALWAYS;
  int                ready_phase = 0;
  bit                hold_close [NUM_PHYS];
  int                partner [NUM_PHYS];
  logic [DWORD_W-1:0] forward_queue [NUM_PHYS][$];

  // Scoreboard state
  logic [FLIT_W-1:0] expected [NUM_PHYS][$];
  int                arrival [NUM_PHYS][$];
  int                pending_end [NUM_PHYS][$];
  int                pending_cycle [NUM_PHYS][$];
  int                ring_count [NUM_PHYS];
  int                data_delivered [NUM_PHYS];
  int                closes_delivered [NUM_PHYS];
  int                connection_closes [NUM_PHYS];
  int                closes_taken [NUM_PHYS];
  int                ends_reported [NUM_PHYS];
  int                max_latency [2];
  bit                tx_quiet [NUM_PHYS];
  bit                tx_running [NUM_PHYS];
  bit                rx_closed [NUM_PHYS];
  bit                idle_held [NUM_PHYS];
  bit                data_shown [NUM_PHYS];
  bit                moved_1 [NUM_PHYS];
  bit                moved_2 [NUM_PHYS];
  bit                break_request = 1'b0;
  int                shown_counts [4] = '{1, 3, 5, 6};
  int                break_phy = 0;

  function automatic logic [FLIT_W-1:0] random_flit(bit mixed);
    int pick;
    logic [DWORD_W-1:0] data;
    pick = $urandom_range(99);
    data = $urandom;
    if (mixed && pick < 10)
      return {TAG_IDLE, data | 32'h1};
    if (mixed && pick < 20)
      return {TAG_PRIMITIVE, data};
    return {TAG_DATA, data};
  endfunction

  // Drive the inputs between clock edges
  always @(negedge clk) begin
    for (int phy = 0; phy < NUM_PHYS; phy++) begin
      logic offer;
      offer = rx_queue[phy].size() != 0 && $urandom_range(99) < offer_percent[phy];
      if (rx_valid[phy] && !rx_ready[phy] && rx_queue[phy].size() != 0)
        offer = 1'b1;
      rx_valid[phy] <= offer;
      rx_data[DWORD_W*phy +: DWORD_W] <= offer ? rx_queue[phy][0][DWORD_W-1:0] : $urandom;
      rx_tag[TAG_W*phy +: TAG_W] <= offer ? rx_queue[phy][0][FLIT_W-1:DWORD_W] : TAG_W'($urandom);
      case (ready_mode)
        READY_ALWAYS: tx_ready[phy] <= 1'b1;
        READY_RANDOM: tx_ready[phy] <= $urandom_range(99) < 70;
        READY_PATTERN: tx_ready[phy] <= (cycle + ready_phase) % 3 != 2;
        default: tx_ready[phy] <= 1'b0;
      endcase
      if (hold_close[phy] && tx_valid[phy] && tx_tag[TAG_W*phy +: TAG_W] == TAG_CLOSE)
        tx_ready[phy] <= 1'b0;
    end
  end

  // Forward queued frame dwords, two in any three cycles
  int forward_gap = 0;

  always @(negedge clk) begin
    fwd_valid <= 1'b0;
    forward_gap <= (forward_gap + 1) % 3;
    if (forward_gap != 2)
      for (int phy = 0; phy < NUM_PHYS; phy++)
        if (forward_queue[phy].size() != 0) begin
          fwd_valid <= 1'b1;
          fwd_phy <= PHY_W'(phy);
          fwd_dword <= forward_queue[phy].pop_front();
          break;
        end
  end

  // Register the allocator's side and check every transfer
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      rx_open <= '0;
      tx_open <= '0;
    end else begin
      for (int phy = 0; phy < NUM_PHYS; phy++) begin
        logic [FLIT_W-1:0] flit;
        logic moved;

        // Receive side
        moved = rx_valid[phy] && rx_ready[phy];
        check(!(moved && moved_1[phy] && moved_2[phy]), $sformatf("phy %0d moved three dwords in three cycles", phy));
        check(!(rx_ready[phy] && rx_closed[phy]), $sformatf("phy %0d ready after its close", phy));
        moved_2[phy] = moved_1[phy];
        moved_1[phy] = moved;
        if (moved) begin
          flit = {rx_tag[TAG_W*phy +: TAG_W], rx_data[DWORD_W*phy +: DWORD_W]};
          if (rx_queue[phy].size() != 0)
            check(rx_queue[phy].pop_front() == flit, $sformatf("phy %0d rx queue out of step", phy));
          if (flit[FLIT_W-1:DWORD_W] != TAG_IDLE && !rx_drop[phy]) begin
            expected[partner[phy]].push_back(flit);
            arrival[partner[phy]].push_back(cycle);
          end
          if (flit[FLIT_W-1:DWORD_W] == TAG_CLOSE)
            rx_closed[phy] = 1'b1;
        end
        if (rx_close[phy]) begin
          closes_taken[phy]++;
          rx_open[phy] <= 1'b0;
          rx_drop[phy] <= 1'b0;
        end

        // Frame dwords join the scoreboard when forwarded
        if (fwd_valid && fwd_phy == PHY_W'(phy)) begin
          flit = {TAG_DATA, fwd_dword};
          expected[phy].push_back(flit);
          arrival[phy].push_back(cycle);
        end

        // Ring positions, in the order dwords reach the rate matcher
        if (wr_valid[phy] && !break_mask[phy]) begin
          check(arrival[phy].size() != 0, $sformatf("phy %0d rate matcher got an extra dword", phy));
          if (arrival[phy].size() != 0) begin
            pending_end[phy].push_back(((ring_count[phy] % BUFFER_DWORDS) * FLIT_W + FLIT_W - 1) % RING_BITS);
            pending_cycle[phy].push_back(arrival[phy].pop_front());
          end
          ring_count[phy]++;
        end

        // Transmit side
        if (tx_valid[phy] && tx_tag[TAG_W*phy +: TAG_W] == TAG_DATA)
          data_shown[phy] = 1'b1;
        if (tx_valid[phy] && tx_ready[phy]) begin
          flit = {tx_tag[TAG_W*phy +: TAG_W], tx_data[DWORD_W*phy +: DWORD_W]};
          check(!tx_quiet[phy], $sformatf("phy %0d transmitted while it should be quiet", phy));
          if (flit == {TAG_IDLE, 32'd0})
            check(tx_open[phy] || idle_held[phy], $sformatf("phy %0d inserted an idle outside a connection", phy));
          else begin
            check(expected[phy].size() != 0, $sformatf("phy %0d transmitted an unexpected %h", phy, flit));
            if (expected[phy].size() != 0) begin
              logic [FLIT_W-1:0] want;
              want = expected[phy].pop_front();
              check(flit == want, $sformatf("phy %0d transmitted %h, expected %h", phy, flit, want));
            end
            if (flit[FLIT_W-1:DWORD_W] == TAG_DATA)
              data_delivered[phy]++;
            if (flit[FLIT_W-1:DWORD_W] == TAG_CLOSE) begin
              closes_delivered[phy]++;
              connection_closes[phy]++;
              tx_quiet[phy] = 1'b1;
              idle_held[phy] = 1'b0;
            end
          end
        end else if (tx_quiet[phy])
          check(!tx_valid[phy], $sformatf("phy %0d tx_valid high after its close", phy));
        if (tx_running[phy] && tx_open[phy] && !tx_quiet[phy] && !accept_wait[phy])
          check(tx_valid[phy], $sformatf("phy %0d tx_valid low in a connection", phy));
        tx_running[phy] = tx_open[phy];
        if (close_sent[phy]) begin
          ends_reported[phy]++;
          tx_open[phy] <= 1'b0;
        end
      end

      // SRAM writes complete the dwords whose last bit they hold
      for (int k = 0; k < 8; k++)
        if (sram_write_enable[k]) begin
          int phy;
          int word;
          phy = 2 * k + int'(sram_write_address[k][6]);
          word = int'(sram_write_address[k][5:0]);
          while (pending_end[phy].size() != 0 && pending_end[phy][0] / 64 == word &&
                 sram_write_mask[k][pending_end[phy][0] % 64]) begin
            int latency;
            latency = cycle - pending_cycle[phy][0];
            if (latency > max_latency[phy % 2])
              max_latency[phy % 2] = latency;
            void'(pending_end[phy].pop_front());
            void'(pending_cycle[phy].pop_front());
          end
        end
      for (int phy = 0; phy < NUM_PHYS; phy++)
        if (pending_cycle[phy].size() != 0)
          check(cycle - pending_cycle[phy][0] <= LATENCY_LIMIT,
                $sformatf("phy %0d dword from cycle %0d not written after %0d cycles", phy, pending_cycle[phy][0], LATENCY_LIMIT));

      // A break empties both buffers. A held partner keeps the dword in its
      // transmit register and then closes once, if a close is due.
      for (int phy = 0; phy < NUM_PHYS; phy++)
        if (break_mask[phy]) begin
          logic [FLIT_W-1:0] held;
          bit waiting;
          held = {tx_tag[TAG_W*phy +: TAG_W], tx_data[DWORD_W*phy +: DWORD_W]};
          waiting = tx_valid[phy] && !tx_ready[phy];
          expected[phy].delete();
          arrival[phy].delete();
          pending_end[phy].delete();
          pending_cycle[phy].delete();
          if (!rx_drop[phy])
            rx_queue[phy].delete();
          ring_count[phy] = 0;
          rx_open[phy] <= 1'b0;
          tx_open[phy] <= 1'b0;
          tx_quiet[phy] = !break_hold[phy] || connection_closes[phy] != 0;
          idle_held[phy] = break_hold[phy];
          if (break_hold[phy] && connection_closes[phy] == 0) begin
            check(frame_shown[phy] == data_shown[phy],
                  $sformatf("phy %0d reports frame_shown %0d at the break, %0d seen on tx", phy, frame_shown[phy], data_shown[phy]));
            if (waiting && held != {TAG_IDLE, 32'd0})
              expected[phy].push_back(held);
            if ((break_close[phy] || (break_close_shown[phy] && data_shown[phy])) && !(waiting && held == {TAG_CLOSE, 32'd0}))
              expected[phy].push_back({TAG_CLOSE, 32'd0});
          end
        end
    end
  end

  // Grant a connection and forward a frame into the target
  task automatic connect(int source, int target, bit forward);
    @(negedge clk);
    connect_mask <= '0;
    connect_mask[source] <= 1'b1;
    connect_mask[target] <= 1'b1;
    connect_partner[PHY_W*source +: PHY_W] <= PHY_W'(target);
    connect_partner[PHY_W*target +: PHY_W] <= PHY_W'(source);
    partner[source] = target;
    partner[target] = source;
    tx_quiet[source] = 1'b0;
    tx_quiet[target] = 1'b0;
    connection_closes[source] = 0;
    connection_closes[target] = 0;
    data_shown[source] = 1'b0;
    data_shown[target] = 1'b0;
    rx_closed[source] = 1'b0;
    rx_closed[target] = 1'b0;
    @(negedge clk);
    connect_mask <= '0;
    tx_open[source] <= 1'b1;
    tx_open[target] <= 1'b1;
    rx_open[target] <= 1'b1;
    if (forward) begin
      for (int i = 0; i < 8; i++)
        forward_queue[target].push_back($urandom);
      wait (forward_queue[target].size() == 0);
      @(negedge clk);
    end
    rx_open[source] <= 1'b1;
  endtask

  // Break a connection as the allocator does. A partner whose link is up
  // holds its transmit register and may drain its own direction. It gets a
  // close, or with with_close 0 a close only if a data dword has shown on tx.
  task automatic break_link(int phy, bit partner_up, bit with_close = 1'b1, bit drain = 1'b0);
    @(negedge clk);
    break_mask[phy] <= 1'b1;
    break_mask[partner[phy]] <= 1'b1;
    break_hold[partner[phy]] <= partner_up;
    break_close[partner[phy]] <= partner_up && with_close;
    break_close_shown[partner[phy]] <= partner_up && !with_close;
    rx_drop[partner[phy]] <= drain;
    @(negedge clk);
    break_mask <= '0;
    break_hold <= '0;
    break_close <= '0;
    break_close_shown <= '0;
  endtask

  // Reset the design and the scoreboard
  task automatic reset_all();
    rst = 1'b1;
    for (int phy = 0; phy < NUM_PHYS; phy++) begin
      rx_queue[phy].delete();
      forward_queue[phy].delete();
      expected[phy].delete();
      arrival[phy].delete();
      pending_end[phy].delete();
      pending_cycle[phy].delete();
      ring_count[phy] = 0;
      data_delivered[phy] = 0;
      closes_delivered[phy] = 0;
      connection_closes[phy] = 0;
      closes_taken[phy] = 0;
      ends_reported[phy] = 0;
      hold_close[phy] = 1'b0;
      offer_percent[phy] = 100;
      tx_quiet[phy] = 1'b0;
      tx_running[phy] = 1'b0;
      rx_closed[phy] = 1'b0;
      idle_held[phy] = 1'b0;
      data_shown[phy] = 1'b0;
      moved_1[phy] = 1'b0;
      moved_2[phy] = 1'b0;
    end
    max_latency = '{0, 0};
    rx_drop = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
  endtask

  // Queue receive traffic on every phy
  task automatic fill_queues(int count, bit mixed);
    for (int phy = 0; phy < NUM_PHYS; phy++)
      for (int i = 0; i < count; i++)
        rx_queue[phy].push_back(random_flit(mixed));
  endtask

  // Pair every even phy with an odd one
  task automatic connect_all(bit forward);
    for (int phy = 0; phy < NUM_PHYS; phy += 4) begin
      connect(phy, phy + 3, forward);
      connect(phy + 2, phy + 1, forward);
    end
  endtask

  // Wait for every queue and scoreboard to empty
  task automatic wait_drained(int limit);
    int waited = 0;
    bit busy = 1'b1;
    while (busy && waited < limit) begin
      @(negedge clk);
      waited++;
      busy = 1'b0;
      for (int phy = 0; phy < NUM_PHYS; phy++)
        if (rx_queue[phy].size() != 0 || expected[phy].size() != 0)
          busy = 1'b1;
    end
    check(!busy, "traffic did not drain");
  endtask

  // Wait for a close to leave a phy
  task automatic wait_close(int phy);
    int waited = 0;
    while (connection_closes[phy] == 0 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    check(connection_closes[phy] != 0, $sformatf("no close reached phy %0d", phy));
  endtask

  // Close both directions of every connection
  task automatic close_all();
    for (int phy = 0; phy < NUM_PHYS; phy++)
      rx_queue[phy].push_back({TAG_CLOSE, 32'd0});
    wait_drained(2000);
    repeat (4) @(negedge clk);
    for (int phy = 0; phy < NUM_PHYS; phy++) begin
      check(closes_delivered[phy] == 1, $sformatf("phy %0d delivered %0d closes", phy, closes_delivered[phy]));
      check(!tx_valid[phy] && !tx_open[phy] && !rx_open[phy] && !rx_ready[phy],
            $sformatf("phy %0d still active after both closes", phy));
    end
  endtask

  // Tests
  task automatic test_connection();
    int failed_before = checks_failed;
    $display("test connection: frames, mixed traffic and closes on all 16 phys");
    reset_all();
    ready_mode = READY_RANDOM;
    for (int phy = 0; phy < NUM_PHYS; phy++)
      offer_percent[phy] = 60;
    connect_all(1'b1);
    fill_queues(400, 1'b1);
    wait_drained(5000);
    close_all();
    finish_test("connection", failed_before);
  endtask

  task automatic test_latency();
    int failed_before = checks_failed;
    $display("test latency: back-to-back offered traffic, rx transfer to SRAM write");
    reset_all();
    ready_mode = READY_RANDOM;
    connect_all(1'b0);
    fill_queues(1500, 1'b0);
    wait_drained(10000);
    $display("  latency even phys %0d cycles, odd phys %0d cycles (limit %0d)",
             max_latency[0], max_latency[1], LATENCY_LIMIT);
    check(max_latency[0] > 2 && max_latency[1] > 2, "no latency measured");
    close_all();
    finish_test("latency", failed_before);
  endtask

  task automatic test_throughput(int phase);
    int failed_before = checks_failed;
    int lowest [2] = '{1000, 1000};
    int ready_cycles = 0;
    $display("test throughput (pattern phase %0d): tx_ready two cycles in three after a pause", phase);
    reset_all();
    ready_mode = READY_LOW;
    connect_all(1'b0);
    fill_queues(3000, 1'b0);
    repeat (300) @(negedge clk);
    ready_phase = phase;
    ready_mode = READY_PATTERN;
    repeat (150) @(negedge clk);
    ready_mode = READY_LOW;
    repeat (200) @(negedge clk);
    for (int phy = 0; phy < NUM_PHYS; phy++)
      data_delivered[phy] = 0;
    ready_mode = READY_PATTERN;
    repeat (1000) begin
      @(negedge clk);
      ready_cycles += int'(tx_ready[0]);
    end
    for (int phy = 0; phy < NUM_PHYS; phy++) begin
      if (data_delivered[phy] < lowest[phy % 2])
        lowest[phy % 2] = data_delivered[phy];
      check(data_delivered[phy] == ready_cycles,
            $sformatf("phy %0d missed %0d of %0d ready cycles", phy, ready_cycles - data_delivered[phy], ready_cycles));
    end
    $display("  lowest data dwords per 1000 cycles: even phys %0d, odd phys %0d (limit %0d)",
             lowest[0], lowest[1], THROUGHPUT_LIMIT);
    check(lowest[0] >= THROUGHPUT_LIMIT && lowest[1] >= THROUGHPUT_LIMIT, "throughput below the limit");
    for (int phy = 0; phy < NUM_PHYS; phy++)
      rx_queue[phy].delete();
    ready_mode = READY_ALWAYS;
    wait_drained(1000);
    close_all();
    finish_test($sformatf("throughput_%0d", phase), failed_before);
  endtask

  task automatic test_break();
    int failed_before = checks_failed;
    $display("test break: link down and port change in mid-traffic, then reconnect");
    reset_all();
    ready_mode = READY_RANDOM;
    connect_all(1'b0);
    fill_queues(300, 1'b1);
    repeat (150) @(negedge clk);
    break_link(0, 1'b1);
    ready_mode = READY_LOW;
    repeat (20) @(negedge clk);
    break_link(5, 1'b1);
    repeat (3) @(negedge clk);
    ready_mode = READY_RANDOM;
    repeat (20) @(negedge clk);
    break_link(8, 1'b0);
    repeat (30) @(negedge clk);
    $display("  break after the close has left, and while it waits in tx");
    rx_queue[12].delete();
    rx_queue[12].push_back({TAG_CLOSE, 32'd0});
    hold_close[13] = 1'b1;
    rx_queue[14].delete();
    rx_queue[14].push_back({TAG_CLOSE, 32'd0});
    wait_close(15);
    break_link(12, 1'b1);
    repeat (20) @(negedge clk);
    check(tx_valid[13] && tx_tag[27:26] == TAG_CLOSE, "close does not wait in tx of phy 13");
    break_link(14, 1'b1);
    repeat (5) @(negedge clk);
    hold_close[13] = 1'b0;
    repeat (20) @(negedge clk);
    check(closes_delivered[3] == 1 && closes_delivered[6] == 1, "partner with link up did not close once");
    check(closes_delivered[13] == 1 && closes_delivered[15] == 1, "partner closed twice");
    check(closes_delivered[0] == 0 && closes_delivered[5] == 0 && closes_delivered[8] == 0 &&
          closes_delivered[11] == 0, "broken phy sent a close");
    check(tx_valid[3:0] == 4'b0110 && tx_valid[11:5] == 7'b0110100 && tx_valid[15:12] == 4'b0000,
          "tx_valid of a broken connection is still high");
    $display("  reconnecting the broken phys");
    connect(0, 3, 1'b1);
    connect(5, 6, 1'b0);
    connect(8, 11, 1'b0);
    for (int i = 0; i < 100; i++)
      foreach (partner[phy])
        if (phy inside {0, 3, 5, 6, 8, 11})
          rx_queue[phy].push_back(random_flit(1'b1));
    wait_drained(5000);
    finish_test("break", failed_before);
  endtask

  task automatic test_drain();
    int failed_before = checks_failed;
    int waited;
    $display("test drain: the partner of a broken phy drops its dwords up to its own close");
    reset_all();
    ready_mode = READY_RANDOM;
    connect(0, 3, 1'b1);
    for (int i = 0; i < 40; i++) begin
      rx_queue[0].push_back(random_flit(1'b1));
      rx_queue[3].push_back(random_flit(1'b1));
    end
    wait_drained(2000);
    for (int i = 0; i < 200; i++)
      rx_queue[3].push_back(random_flit(1'b1));
    rx_queue[3].push_back({TAG_CLOSE, 32'd0});
    repeat (20) @(negedge clk);
    break_link(0, 1'b1, 1'b1, 1'b1);
    check(rx_drop[3], "phy 3 drains after the break");
    waited = 0;
    while ((rx_queue[3].size() != 0 || closes_taken[3] == 0) && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    $display("  phy 3 drained %0d cycles after the break", waited);
    check(rx_queue[3].size() == 0, "phy 3 dwords not all taken in the drain");
    check(closes_taken[3] == 1, "close of phy 3 not reported once");
    wait_close(3);
    repeat (10) @(negedge clk);
    check(!rx_drop[3] && !rx_ready[3], "phy 3 still ready after its close");
    check(!tx_valid[0] && !tx_valid[3], "tx_valid high after the drain");
    check(expected[0].size() == 0 && connection_closes[0] == 0, "a drained dword reached phy 0");
    $display("  reconnecting phys 0 and 3");
    connect(3, 0, 1'b1);
    for (int i = 0; i < 60; i++) begin
      rx_queue[0].push_back(random_flit(1'b1));
      rx_queue[3].push_back(random_flit(1'b1));
    end
    wait_drained(2000);
    finish_test("drain", failed_before);
  endtask

  task automatic test_hold();
    int failed_before = checks_failed;
    $display("test hold: the partner of a broken phy keeps its dword but gets no close");
    reset_all();
    ready_mode = READY_LOW;
    connect(4, 7, 1'b0);
    for (int i = 0; i < 5; i++)
      rx_queue[4].push_back({TAG_DATA, 32'($urandom)});
    repeat (30) @(negedge clk);
    break_link(4, 1'b1, 1'b0);
    repeat (20) begin
      @(negedge clk);
      check(tx_valid[7] && tx_tag[15:14] == TAG_IDLE, "held idle of phy 7 withdrawn");
    end
    check(ends_reported[7] == 0, "end of phy 7 reported before its dword left");
    ready_mode = READY_ALWAYS;
    repeat (20) begin
      @(negedge clk);
      check(!tx_valid[7] || tx_tag[15:14] == TAG_IDLE, "phy 7 sent more than its held idle");
    end
    check(!tx_valid[7], "tx_valid of phy 7 high after its held idle left");
    check(ends_reported[7] == 1 && connection_closes[7] == 0, "phy 7 end not reported once without a close");
    $display("  held partner with an empty transmit register");
    connect(8, 11, 1'b0);
    repeat (10) @(negedge clk);
    break_link(8, 1'b1, 1'b0);
    repeat (10) @(negedge clk);
    check(!tx_valid[11] && ends_reported[11] == 1 && connection_closes[11] == 0,
          "phy 11 end not reported once without a close");
    finish_test("hold", failed_before);
  endtask

  // Break the source while its frame is partly on tx of the target. The
  // allocator orders a close only if a frame dword has shown, so the rate
  // matcher must close the part that left.
  task automatic test_partial();
    int failed_before = checks_failed;
    int start_count;
    int shown;
    $display("test partial: a break in mid-frame closes the part of the frame that has left");
    reset_all();
    foreach (shown_counts[i]) begin
      ready_mode = (i % 2 == 0) ? READY_ALWAYS : READY_PATTERN;
      connect(4, 7, 1'b0);
      start_count = data_delivered[7];
      for (int j = 0; j < 8; j++)
        forward_queue[7].push_back($urandom);
      while (data_delivered[7] - start_count < shown_counts[i])
        @(negedge clk);
      forward_queue[7].delete();
      break_link(4, 1'b1, 1'b0);
      ready_mode = READY_ALWAYS;
      repeat (30) @(negedge clk);
      shown = data_delivered[7] - start_count;
      $display("  break after %0d frame dwords left, %0d left in all", shown_counts[i], shown);
      check(shown >= 1 && shown < 8, $sformatf("phy 7 sent %0d frame dwords, expected part of the frame", shown));
      check(connection_closes[7] == 1, $sformatf("phy 7 sent %0d closes after part of its frame, expected 1",
                                                 connection_closes[7]));
      check(ends_reported[7] == i + 1, "end of phy 7 not reported once");
      check(!tx_valid[7], "tx_valid of phy 7 high after its close");
    end
    finish_test("partial", failed_before);
  endtask

  task automatic test_accept_wait();
    int failed_before = checks_failed;
    $display("test accept wait: a source sends nothing until its accept has left");
    reset_all();
    ready_mode = READY_ALWAYS;
    accept_wait[5] = 1'b1;
    connect(5, 10, 1'b1);
    for (int i = 0; i < 40; i++)
      rx_queue[10].push_back({TAG_DATA, 32'($urandom)});
    repeat (60) begin
      @(negedge clk);
      check(!tx_valid[5], "phy 5 sent a dword while its accept waited");
    end
    accept_wait[5] = 1'b0;
    wait_drained(2000);
    check(data_delivered[5] == 40, $sformatf("phy 5 delivered %0d of 40 dwords", data_delivered[5]));

    $display("  break close held behind the accept");
    accept_wait[6] = 1'b1;
    connect(6, 9, 1'b1);
    repeat (10) @(negedge clk);
    break_link(9, 1'b1);
    repeat (30) begin
      @(negedge clk);
      check(!tx_valid[6] && connection_closes[6] == 0, "phy 6 sent its break close while its accept waited");
    end
    accept_wait[6] = 1'b0;
    wait_close(6);
    finish_test("accept_wait", failed_before);
  endtask

  // Stop a hung run
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("FAIL watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $fatal(1, "watchdog");
  end

  initial begin
    test_connection();
    test_latency();
    test_throughput(0);
    test_throughput(1);
    test_throughput(2);
    test_break();
    test_drain();
    test_hold();
    test_partial();
    test_accept_wait();
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0)
      $fatal(1, "data path unit test failed");
    $finish;
  end

endmodule
