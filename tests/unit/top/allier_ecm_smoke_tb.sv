// allier_ecm smoke test

`timescale 1ns / 1ps

module allier_ecm_smoke_tb;

  localparam realtime CORE_PERIOD = 1.111ns;
  localparam realtime APB_PERIOD = 10ns;

  // Seven OPENs that wait for phy 15 leave one slot of the eight-slot window free
  localparam int FILLERS [7] = '{2, 5, 8, 9, 10, 11, 12};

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
  logic         open_valid;
  logic         open_ready;
  logic [63:0]  open_data;
  logic         open_last;
  logic [3:0]   open_src_phy;
  logic [3:0]   open_dst_port;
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
  logic [15:0] loaded = '0;
  logic [15:0] close_seen = '0;
  int frames_taken = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
      $display("check %s: pass", message);
    end else begin
      failed++;
      $display("check %s: FAIL at %0t", message, $time);
    end
  endtask

  // Count cycles, and record responses, window loads and close dwords on tx
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (resp_valid === 1'b1 && resp_ready) begin
      responses.push_back(resp_data);
    end
    if (open_valid && open_ready === 1'b1 && open_last) begin
      frames_taken <= frames_taken + 1;
    end
    if (dut.load_valid === 1'b1 && dut.load_ready === 1'b1) begin
      loaded[dut.load_src] <= 1'b1;
    end
    for (int phy = 0; phy < 16; phy++) begin
      if (tx_valid[phy] === 1'b1 && tx_ready[phy] && tx_tag[2*phy +: 2] === 2'd3) begin
        close_seen[phy] <= 1'b1;
      end
    end
  end

  // Watch the matcher macros through their fixed instance paths
  logic [7:0] macro_write;
  logic [7:0] macro_written = '0;

  for (genvar k = 0; k < 8; k++) begin : g_macro
    assign macro_write[k] = dut.u_matcher_pair[k].u_sram.u_macro.wen_in;
  end

  always @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (macro_write[k] === 1'b1) begin
        macro_written[k] <= 1'b1;
      end
    end
  end

  // Check the control outputs for unknown values once both resets are over
  int unknown_outputs = 0;

  always @(negedge clk) begin
    if (rst_n && presetn && cycle > 20 && $isunknown({rx_ready, tx_valid, open_ready, resp_valid})) begin
      if (unknown_outputs < 5) begin
        $display("unknown control output at %0t: rx_ready %b tx_valid %b open_ready %b resp_valid %b",
                 $time, rx_ready, tx_valid, open_ready, resp_valid);
      end
      unknown_outputs++;
    end
  end

  // APB master
  task automatic apb_access(input bit is_write, input logic [11:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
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

  task automatic write_phy(input int phy, input bit link_up, input logic [3:0] rate, input logic [3:0] port);
    logic [31:0] rdata;
    apb_access(1'b1, 12'(4 * phy), {20'b0, port, rate, 3'b0, link_up}, rdata);
  endtask

  // Poll CONFIG_BUSY until the bank is applied
  task automatic wait_applied(input string what);
    logic [31:0] rdata;
    int polls;
    polls = 0;
    do begin
      apb_access(1'b0, 12'h044, 32'b0, rdata);
      polls++;
    end while (rdata[0] && polls < 50);
    check(rdata === 32'b0, what);
  endtask

  // Build an OPEN frame from its three fields
  function automatic logic [255:0] open_frame(input logic [3:0] rate, input logic [63:0] sas, input logic [15:0] wait_time);
    logic [7:0] bytes [32];
    logic [255:0] frame;
    foreach (bytes[n])
      bytes[n] = 8'(n * 37 + 5);
    bytes[1] = {4'h1, rate};
    for (int n = 0; n < 8; n++)
      bytes[12 + n] = sas[63 - 8*n -: 8];
    bytes[22] = wait_time[15:8];
    bytes[23] = wait_time[7:0];
    foreach (bytes[n])
      frame[255 - 8*n -: 8] = bytes[n];
    return frame;
  endfunction

  // Send one OPEN. Drive and sample at the falling edge to stay clear of the
  // rising edge that moves the beat. last_cycle is the cycle count just after
  // the last beat moved.
  task automatic send_open(input logic [3:0] src, input logic [3:0] port, input logic [3:0] rate,
                           input logic [15:0] wait_time, output int last_cycle, input int limit = 200);
    logic [255:0] frame;
    int waited;
    frame = open_frame(rate, 64'h5000_C500_0000_0000 | 64'(src), wait_time);
    last_cycle = -1;
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge clk);
      open_valid = 1'b1;
      open_data = frame[255 - 64*beat -: 64];
      open_last = beat == 3;
      open_src_phy = src;
      open_dst_port = port;
      waited = 0;
      while (open_ready !== 1'b1 && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit) begin
        check(1'b0, $sformatf("beat %0d of the OPEN from phy %0d taken", beat, src));
        open_valid = 1'b0;
        open_last = 1'b0;
        return;
      end
      @(posedge clk);
    end
    @(negedge clk);
    last_cycle = cycle;
    open_valid = 1'b0;
    open_last = 1'b0;
  endtask

  // Wait for a number of responses, then compare them as a set
  task automatic expect_responses(input logic [15:0] expected[$], input string what, input int limit = 400);
    int waited;
    bit found;
    waited = 0;
    while (responses.size() < expected.size() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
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

  // Send a close dword on rx of a phy once it may send
  task automatic send_close(input int phy);
    int waited;
    @(negedge clk);
    rx_valid[phy] = 1'b1;
    rx_tag[2*phy +: 2] = 2'd3;
    rx_data[32*phy +: 32] = '0;
    waited = 0;
    while (rx_ready[phy] !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    check(waited < 200, $sformatf("close dword taken on rx of phy %0d", phy));
    @(posedge clk);
    @(negedge clk);
    rx_valid[phy] = 1'b0;
    rx_tag[2*phy +: 2] = 2'd0;
  endtask

  task automatic close_connection(input int first, input int second);
    close_seen = '0;
    send_close(first);
    send_close(second);
    repeat (40) @(negedge clk);
    check(close_seen[first] && close_seen[second], $sformatf("close dwords of phys %0d and %0d delivered", first, second));
  endtask

  function automatic logic [15:0] word(input logic [3:0] result, input logic [3:0] src,
                                       input logic [3:0] phy, input logic [3:0] port);
    return {port, phy, src, result};
  endfunction

  initial begin : main
    logic [31:0] rdata;
    logic [255:0] frame;
    logic [15:0] expected[$];
    int cycles;
    int dwords;
    int last_beat;
    int latency;
    int taken_before;

    $display("allier_ecm smoke test");
    open_valid = 1'b0;
    open_data = '0;
    open_last = 1'b0;
    open_src_phy = '0;
    open_dst_port = '0;

    // Reset both domains
    repeat (6) @(posedge pclk);
    check(rx_ready === '0 && tx_valid === '0 && open_ready === 1'b0 && resp_valid === 1'b0, "outputs low in reset");
    check(apb_pready === 1'b0, "pready low in reset");
    rst_n <= 1'b1;
    presetn <= 1'b1;
    repeat (4) @(posedge pclk);
    check(!$isunknown({rx_ready, tx_valid, open_ready, resp_valid, apb_pready, scan_out}), "no unknown control output");
    check(scan_out === 8'b0, "scan_out is 0");

    // Bring phys 0 to 3 up as narrow ports at 6 Gbit/s
    for (int phy = 0; phy < 4; phy++)
      write_phy(phy, 1'b1, 4'hA, 4'(phy));
    wait_applied("configuration applied");
    apb_access(1'b0, 12'h004, 32'b0, rdata);
    check(rdata === 32'h0000_01A1, "PHY_CONFIG[1] reads back");

    // Wait for the queue to open
    cycles = 0;
    while (open_ready !== 1'b1 && cycles < 200) begin
      @(posedge clk);
      cycles++;
    end
    check(open_ready === 1'b1, "open_ready rises after the configuration");

    // Send one OPEN from phy 0 to port 1 and time its accept
    $display("test: uncontended OPEN");
    frame = open_frame(4'h9, 64'h5000_C500_0000_0000, 16'd0);
    send_open(4'd0, 4'd1, 4'h9, 16'd0, last_beat);
    while (resp_valid !== 1'b1 && cycle - last_beat < 100)
      @(negedge clk);
    latency = cycle - last_beat;
    $display("connection latency, last OPEN beat to resp_valid: %0d cycles", latency);
    check(resp_valid === 1'b1 && resp_data === 16'h1100, $sformatf("accept of the OPEN (%h)", resp_data));
    check(latency <= 12, "connection latency within 12 cycles");

    // Expect the frame on tx of phy 1
    dwords = 0;
    cycles = 0;
    while (dwords < 8 && cycles < 200) begin
      @(negedge clk);
      cycles++;
      if (tx_valid[1] === 1'b1 && tx_tag[3:2] === 2'd0) begin
        check(tx_data[63:32] === frame[255 - 32*dwords -: 32], $sformatf("forwarded dword %0d", dwords));
        dwords++;
      end
    end
    check(dwords == 8, "eight dwords forwarded");
    check(macro_written == 8'h01, $sformatf("frame written through u_matcher_pair[0].u_sram.u_macro (%b)", macro_written));

    // Status registers, after the snapshot has caught up
    repeat (8) @(posedge pclk);
    apb_access(1'b0, 12'h080, 32'b0, rdata);
    check(rdata === 32'h0000_0011, $sformatf("PHY_STATUS[0] shows the connection (%h)", rdata));
    apb_access(1'b0, 12'h0C0, 32'b0, rdata);
    check(rdata === 32'b0, "no framing error");
    expected = {16'h1100};
    expect_responses(expected, "uncontended");

    // Bring every phy up as a narrow port at 6 Gbit/s
    for (int phy = 0; phy < 16; phy++)
      write_phy(phy, 1'b1, 4'hA, 4'(phy));
    wait_applied("sixteen phys applied");

    // Crossing OPENs in the window: phy 6 to port 7 ranks higher than phy 7
    // to port 6, and both wait until phy 7's connection to phy 13 closes
    $display("test: crossing OPENs in the window");
    send_open(4'd13, 4'd7, 4'h9, 16'd0, last_beat);
    expected = {word(4'd0, 4'd13, 4'd7, 4'd7)};
    expect_responses(expected, "phy 13 to port 7");
    send_open(4'd6, 4'd7, 4'h9, 16'd100, last_beat);
    send_open(4'd7, 4'd6, 4'h9, 16'd0, last_beat);
    repeat (20) @(negedge clk);
    check(responses.size() == 0, "both crossing OPENs wait");
    close_connection(13, 7);
    expected = {word(4'd3, 4'd7, 4'd0, 4'd6), word(4'd0, 4'd6, 4'd7, 4'd7)};
    expect_responses(expected, "crossing in the window");

    // The retried phy must be able to send its OPEN again
    send_open(4'd7, 4'd6, 4'h9, 16'd0, last_beat);
    check(last_beat >= 0, "OPEN from phy 7 taken after its retry");
    close_connection(6, 7);
    expected = {word(4'd0, 4'd7, 4'd6, 4'd6)};
    expect_responses(expected, "phy 7 to port 6 after the close");

    // Crossing behind seven OPENs that wait for phy 15. The window has a slot
    // for every phy, so phy 4's OPEN is loaded and ranked before phy 3 claims it.
    $display("test: crossing OPEN behind seven waiting OPENs");
    send_open(4'd14, 4'd15, 4'h9, 16'd0, last_beat);
    send_open(4'd13, 4'd4, 4'h9, 16'd0, last_beat);
    expected = {word(4'd0, 4'd14, 4'd15, 4'd15), word(4'd0, 4'd13, 4'd4, 4'd4)};
    expect_responses(expected, "phys 15 and 4 busy");
    foreach (FILLERS[index])
      send_open(4'(FILLERS[index]), 4'd15, 4'h9, 16'd0, last_beat);
    send_open(4'd3, 4'd4, 4'h9, 16'd100, last_beat);
    loaded = '0;
    send_open(4'd4, 4'd3, 4'h9, 16'd0, last_beat);
    check(last_beat >= 0, "OPEN from phy 4 taken");
    repeat (20) @(negedge clk);
    check(responses.size() == 0, "every OPEN waits");
    close_connection(13, 4);
    expected = {word(4'd3, 4'd4, 4'd0, 4'd3), word(4'd0, 4'd3, 4'd4, 4'd4)};
    expect_responses(expected, "crossing behind waiting OPENs");
    check(loaded[4], "the victim was loaded into the window before its claim");

    // Taking phy 15 down rejects the seven waiting OPENs from the window
    $display("test: configuration update rejects OPENs in the window");
    write_phy(15, 1'b0, 4'hA, 4'd15);
    wait_applied("phy 15 down applied");
    expected = {};
    foreach (FILLERS[index])
      expected.push_back(word(4'd1, 4'(FILLERS[index]), 4'd0, 4'd15));
    expect_responses(expected, "rejects for no destination");
    check(close_seen[14], "phy 14 sends a close dword after the break");

    // Phy 14 drains its own direction up to its close
    check(rx_ready[14] === 1'b1, "phy 14 takes dwords after the break");
    send_close(14);
    repeat (4) @(negedge clk);
    check(rx_ready[14] === 1'b0, "phy 14 idle after its own close");

    // The rejected phys must be able to send their OPENs again
    send_open(4'd2, 4'd5, 4'h9, 16'd0, last_beat);
    check(last_beat >= 0, "OPEN from phy 2 taken after its reject");
    send_open(4'd12, 4'd13, 4'h9, 16'd0, last_beat);
    check(last_beat >= 0, "OPEN from phy 12 taken after its reject");
    expected = {word(4'd0, 4'd2, 4'd5, 4'd5), word(4'd0, 4'd12, 4'd13, 4'd13)};
    expect_responses(expected, "OPENs after the rejects");

    // With responses held back, the block takes no more OPENs than the
    // response FIFO and its output register can answer
    $display("test: rejects against a full response FIFO");
    resp_ready = 1'b0;
    taken_before = frames_taken;
    fork
      for (int index = 0; index < 20; index++)
        send_open(4'(index % 16), 4'd15, 4'h9, 16'd0, last_beat, 5000);
    join_none
    repeat (400) @(negedge clk);
    $display("OPENs taken while resp_ready is low: %0d", frames_taken - taken_before);
    check(frames_taken - taken_before inside {[15:16]}, "15 or 16 OPENs taken into a full response FIFO");
    resp_ready = 1'b1;
    wait fork;
    // Phy 15 is down, so its own OPEN is a retry, and the others find no destination
    expected = {};
    for (int index = 0; index < 20; index++)
      expected.push_back(word((index % 16 == 15) ? 4'd3 : 4'd1, 4'(index % 16), 4'd0, 4'd15));
    expect_responses(expected, "every held reject answered");

    apb_access(1'b0, 12'h0C0, 32'b0, rdata);
    check(rdata === 32'b0, "still no framing error");
    check(unknown_outputs == 0, $sformatf("no unknown control output in %0d cycles (%0d seen)", cycle, unknown_outputs));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "allier_ecm smoke test failed");
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $fatal(1, "watchdog: the smoke test did not finish");
  end

endmodule
