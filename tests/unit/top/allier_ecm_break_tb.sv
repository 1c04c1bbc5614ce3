// allier_ecm break test

`timescale 1ns / 1ps

module allier_ecm_break_tb;

  localparam realtime CORE_PERIOD = 1.111ns;
  localparam realtime APB_PERIOD = 10ns;

  localparam int SOURCE = 4;
  localparam int TARGET = 9;
  localparam int OTHER = 12;

  // The link write starts on this APB edge, and the OPEN is swept across it
  localparam int WRITE_EDGE = 8;
  localparam int DELAYS = 96;

  // tx_ready of the granted phy during a break
  typedef enum int {READY_HIGH, READY_AFTER_ONE, READY_LOW} ready_mode_t;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #2.9ns;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  // Ports
  logic [15:0]  rx_valid = '0;
  logic [15:0]  rx_ready;
  logic [511:0] rx_data = '0;
  logic [31:0]  rx_tag = '0;
  logic [15:0]  tx_valid;
  logic [15:0]  tx_ready = '1;
  logic [511:0] tx_data;
  logic [31:0]  tx_tag;
  logic         open_valid = 1'b0;
  logic         open_ready;
  logic [63:0]  open_data = '0;
  logic         open_last = 1'b0;
  logic [3:0]   open_src_phy = '0;
  logic [3:0]   open_dst_port = '0;
  logic         resp_valid;
  logic         resp_ready = 1'b1;
  logic [15:0]  resp_data;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  allier_ecm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .rx_tag        (rx_tag),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .tx_tag        (tx_tag),
    .open_valid    (open_valid),
    .open_ready    (open_ready),
    .open_data     (open_data),
    .open_last     (open_last),
    .open_src_phy  (open_src_phy),
    .open_dst_port (open_dst_port),
    .resp_valid    (resp_valid),
    .resp_ready    (resp_ready),
    .resp_data     (resp_data),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out)
  );

  // Bookkeeping
  int passed = 0;
  int failed = 0;
  int cycle = 0;
  logic [15:0] responses[$];
  logic [33:0] rx_queue [16][$];
  int frame_shown [16];
  int data_moved [16];
  int closes_moved [16];
  int taken_after_close [16];
  int rx_taken [16];
  int rx_ready_cycles [16];

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("check %s: FAIL at cycle %0d", message, cycle);
    end
  endtask

  // Record responses, what shows on tx and what rx takes
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (resp_valid === 1'b1 && resp_ready)
      responses.push_back(resp_data);
    for (int phy = 0; phy < 16; phy++) begin
      if (tx_valid[phy] === 1'b1 && tx_tag[2*phy +: 2] === 2'd0)
        frame_shown[phy]++;
      if (tx_valid[phy] === 1'b1 && tx_ready[phy] && tx_tag[2*phy +: 2] === 2'd0)
        data_moved[phy]++;
      if (tx_valid[phy] === 1'b1 && tx_ready[phy] && closes_moved[phy] != 0)
        taken_after_close[phy]++;
      if (tx_valid[phy] === 1'b1 && tx_ready[phy] && tx_tag[2*phy +: 2] === 2'd3)
        closes_moved[phy]++;
      if (rx_ready[phy] === 1'b1)
        rx_ready_cycles[phy]++;
      if (rx_valid[phy] && rx_ready[phy] === 1'b1) begin
        rx_taken[phy]++;
        void'(rx_queue[phy].pop_front());
      end
    end
  end

  // Offer the head of each rx queue
  always @(negedge clk) begin
    for (int phy = 0; phy < 16; phy++) begin
      rx_valid[phy] = rx_queue[phy].size() != 0;
      rx_tag[2*phy +: 2] = rx_valid[phy] ? rx_queue[phy][0][33:32] : 2'd0;
      rx_data[32*phy +: 32] = rx_valid[phy] ? rx_queue[phy][0][31:0] : 32'd0;
    end
  end

  // APB master
  task automatic apb_access(input bit is_write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    apb_paddr <= address;
    apb_pwrite <= is_write;
    apb_pwdata <= wdata;
    apb_psel <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(negedge pclk);
    rdata = apb_prdata;
    @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_phy(input int phy, input bit link_up, input logic [3:0] port);
    logic [31:0] rdata;
    apb_access(1'b1, 12'(4 * phy), {20'b0, port, 4'hC, 3'b0, link_up}, rdata);
  endtask

  // Poll CONFIG_BUSY until the bank is applied
  task automatic wait_applied();
    logic [31:0] rdata;
    int polls;
    polls = 0;
    do begin
      apb_access(1'b0, 12'h044, 32'b0, rdata);
      polls++;
    end while (rdata[0] && polls < 50);
    check(rdata === 32'b0, "configuration applied");
  endtask

  function automatic logic [255:0] open_frame(input logic [3:0] src);
    logic [255:0] frame;
    for (int n = 0; n < 32; n++)
      frame[255 - 8*n -: 8] = 8'(n * 37 + 5);
    frame[255 - 8 -: 8] = 8'h1C;
    frame[255 - 8*19 -: 8] = 8'(src);
    frame[255 - 8*22 -: 16] = 16'd0;
    return frame;
  endfunction

  // Send one OPEN, driven at the falling edge
  task automatic send_open(input int src, input int port);
    logic [255:0] frame;
    frame = open_frame(4'(src));
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge clk);
      open_valid = 1'b1;
      open_data = frame[255 - 64*beat -: 64];
      open_last = beat == 3;
      open_src_phy = 4'(src);
      open_dst_port = 4'(port);
      while (open_ready !== 1'b1)
        @(negedge clk);
      @(posedge clk);
    end
    @(negedge clk);
    open_valid = 1'b0;
    open_last = 1'b0;
  endtask

  // Wait for one response and return it
  task automatic next_response(output logic [15:0] response, input int limit = 300);
    int waited;
    waited = 0;
    while (responses.size() == 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    response = (responses.size() != 0) ? responses.pop_front() : 16'hFFFF;
  endtask

  function automatic logic [15:0] accept(input int src, input int phy);
    return {4'(phy), 4'(phy), 4'(src), 4'd0};
  endfunction

  task automatic clear_counts(input int phy);
    frame_shown[phy] = 0;
    data_moved[phy] = 0;
    closes_moved[phy] = 0;
    taken_after_close[phy] = 0;
    rx_taken[phy] = 0;
    rx_ready_cycles[phy] = 0;
  endtask

  // Close a connection from both sides and check both closes arrive
  task automatic close_both(input int first, input int second, input string what);
    int waited;
    clear_counts(first);
    clear_counts(second);
    rx_queue[first].push_back({2'd3, 32'd0});
    rx_queue[second].push_back({2'd3, 32'd0});
    waited = 0;
    while ((closes_moved[first] == 0 || closes_moved[second] == 0) && waited < 300) begin
      @(negedge clk);
      waited++;
    end
    check(closes_moved[first] == 1 && closes_moved[second] == 1, $sformatf("%s: both closes delivered", what));
  endtask

  // Show that a phy is idle: grant it to phy OTHER and close that connection
  task automatic check_idle(input int phy, input string what);
    logic [15:0] response;
    send_open(OTHER, phy);
    next_response(response);
    check(response == accept(OTHER, phy), $sformatf("%s: phy %0d granted again (%h)", what, phy, response));
    if (response == accept(OTHER, phy)) begin
      repeat (40) @(negedge clk);
      close_both(OTHER, phy, what);
    end
    repeat (10) @(negedge clk);
  endtask

  // Take the source link down at a sweep of times around the grant. The
  // granted phy must get a close exactly when a frame dword has shown on its
  // tx, and then drain up to its own close.
  task automatic break_source(input ready_mode_t mode, input int delay);
    logic [15:0] response;
    string what;
    int shown;
    int closed;
    int drained;
    int waited;
    what = $sformatf("%s delay %0d", mode.name(), delay);
    clear_counts(TARGET);
    tx_ready[TARGET] = mode != READY_LOW;
    // Start the write on a fixed APB edge and move the OPEN by core cycles
    @(posedge pclk);
    fork
      begin
        repeat (WRITE_EDGE) @(posedge pclk);
        write_phy(SOURCE, 1'b0, 4'(SOURCE));
        wait_applied();
      end
      begin
        repeat (delay) @(negedge clk);
        send_open(SOURCE, TARGET);
      end
      if (mode == READY_AFTER_ONE) begin
        waited = 0;
        while (!(tx_valid[TARGET] && tx_tag[2*TARGET +: 2] == 2'd0) && waited < 300) begin
          @(negedge clk);
          waited++;
        end
        tx_ready[TARGET] = 1'b0;
      end
    join
    next_response(response);
    rx_taken[TARGET] = 0;
    rx_ready_cycles[TARGET] = 0;
    repeat (60) @(negedge clk);
    shown = frame_shown[TARGET];

    // Let the held dword go, then answer a close as a link layer would
    tx_ready[TARGET] = 1'b1;
    repeat (20) @(negedge clk);
    closed = closes_moved[TARGET];
    check(!tx_valid[TARGET], $sformatf("%s: tx_valid low after the break", what));
    if (response != accept(SOURCE, TARGET)) begin
      check(closed == 0, $sformatf("%s: no close without a connection", what));
    end else begin
      if (closed != 0 || shown != 0 || frame_shown[TARGET] != 0) begin
        rx_queue[TARGET].push_back({2'd0, 32'hDA7A_0000 + 32'(delay)});
        rx_queue[TARGET].push_back({2'd3, 32'd0});
      end
      waited = 0;
      while (rx_queue[TARGET].size() != 0 && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      repeat (10) @(negedge clk);
      drained = rx_ready_cycles[TARGET];
      $display("  %s: frame shown %0d cycles, closes %0d, rx_ready %0d cycles", what, shown, closed, drained);
      check(closed == ((shown != 0) ? 1 : 0), $sformatf("%s: a close exactly when a frame dword showed", what));
      check((closed != 0) == (drained != 0), $sformatf("%s: the drain agrees with the close", what));
      check(closed == 0 || (rx_queue[TARGET].size() == 0 && rx_taken[TARGET] == 2),
            $sformatf("%s: the drain took the dwords up to the close", what));
      check(taken_after_close[TARGET] == 0, $sformatf("%s: nothing on tx after the close", what));
      check(!rx_ready[TARGET], $sformatf("%s: rx_ready low after the drain", what));
    end
    rx_queue[TARGET].delete();

    write_phy(SOURCE, 1'b1, 4'(SOURCE));
    wait_applied();
    check_idle(TARGET, what);
  endtask

  // Move one phy of a streaming connection to another port with its link up
  // while its tx holds a data dword from its partner
  task automatic move_port(input bit move_destination);
    int moved;
    int partner;
    int held_cycles;
    logic [33:0] held;
    string what;
    logic [15:0] response;
    moved = move_destination ? TARGET : SOURCE;
    partner = move_destination ? SOURCE : TARGET;
    what = $sformatf("port change of phy %0d", moved);
    send_open(SOURCE, TARGET);
    next_response(response);
    check(response == accept(SOURCE, TARGET), $sformatf("%s: connection accepted (%h)", what, response));
    repeat (30) @(negedge clk);
    clear_counts(moved);
    clear_counts(partner);
    for (int i = 0; i < 30; i++) begin
      rx_queue[partner].push_back({2'd0, 32'h5000_0000 + 32'(i)});
      rx_queue[moved].push_back({2'd0, 32'h6000_0000 + 32'(i)});
    end

    // Stop the moved phy's link layer on a data dword after the frame
    @(negedge clk iff (data_moved[moved] > 2 && tx_valid[moved] && tx_tag[2*moved +: 2] == 2'd0));
    tx_ready[moved] = 1'b0;
    @(negedge clk);
    held = {tx_tag[2*moved +: 2], tx_data[32*moved +: 32]};
    write_phy(moved, 1'b1, 4'(OTHER));
    wait_applied();
    clear_counts(moved);
    held_cycles = 0;
    repeat (60) begin
      @(negedge clk);
      if (tx_valid[moved] && {tx_tag[2*moved +: 2], tx_data[32*moved +: 32]} == held)
        held_cycles++;
    end
    check(held_cycles == 60, $sformatf("%s: dword %h held until taken (%0d cycles)", what, held, held_cycles));
    check(rx_ready_cycles[moved] == 0, $sformatf("%s: its receive direction stays shut", what));
    tx_ready[moved] = 1'b1;
    repeat (60) @(negedge clk);
    check(!tx_valid[moved], $sformatf("%s: tx_valid low once the dword was taken", what));
    check(closes_moved[moved] == 0, $sformatf("%s: no close on the moved phy", what));
    check(closes_moved[partner] == 1, $sformatf("%s: the partner got one close", what));

    // The partner drains its own direction up to its close
    rx_queue[partner].push_back({2'd3, 32'd0});
    repeat (100) @(negedge clk);
    check(rx_queue[partner].size() == 0, $sformatf("%s: the partner drained up to its close", what));
    check(!rx_ready[partner], $sformatf("%s: the partner idle after its close", what));
    rx_queue[moved].delete();
    write_phy(moved, 1'b1, 4'(moved));
    wait_applied();
    check_idle(moved, what);
    check_idle(partner, what);
  endtask

  initial begin : main
    $display("allier_ecm break test");
    for (int phy = 0; phy < 16; phy++)
      clear_counts(phy);

    // Reset both domains and bring every phy up as a narrow port
    repeat (6) @(posedge pclk);
    rst_n <= 1'b1;
    presetn <= 1'b1;
    repeat (4) @(posedge pclk);
    for (int phy = 0; phy < 16; phy++)
      write_phy(phy, 1'b1, 4'(phy));
    wait_applied();
    while (open_ready !== 1'b1)
      @(negedge clk);

    // Sweep the source's link down across the grant and the forward
    for (int mode = READY_HIGH; mode <= READY_LOW; mode++) begin
      ready_mode_t ready;
      ready = ready_mode_t'(mode);
      $display("test: source link down, granted phy with %s", ready.name());
      for (int delay = 0; delay < DELAYS; delay++)
        break_source(ready, delay);
    end

    $display("test: port change with the link up");
    move_port(1'b1);
    move_port(1'b0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "allier_ecm break test failed");
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $fatal(1, "watchdog: the break test did not finish");
  end

endmodule
