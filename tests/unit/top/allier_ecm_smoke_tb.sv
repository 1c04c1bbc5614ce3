// allier_ecm smoke test

`timescale 1ns / 1ps

module allier_ecm_smoke_tb;

  localparam realtime CORE_PERIOD = 1.111ns;
  localparam realtime APB_PERIOD = 10ns;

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

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
      $display("check %s: pass", message);
    end else begin
      failed++;
      $display("check %s: FAIL at %0t", message, $time);
    end
  endtask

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

  initial begin : main
    logic [31:0] rdata;
    logic [255:0] frame;
    int cycles;
    int dwords;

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
      apb_access(1'b1, 12'(4 * phy), {20'b0, 4'(phy), 4'hA, 3'b0, 1'b1}, rdata);
    cycles = 0;
    do begin
      apb_access(1'b0, 12'h044, 32'b0, rdata);
      cycles++;
    end while (rdata[0] && cycles < 50);
    check(rdata === 32'b0, "configuration applied");
    apb_access(1'b0, 12'h004, 32'b0, rdata);
    check(rdata === 32'h0000_01A1, "PHY_CONFIG[1] reads back");

    // Wait for the queue to open
    cycles = 0;
    while (open_ready !== 1'b1 && cycles < 200) begin
      @(posedge clk);
      cycles++;
    end
    check(open_ready === 1'b1, "open_ready rises after the configuration");

    // Send one OPEN from phy 0 to port 1. Drive and sample at the falling
    // edge to stay clear of the rising edge that moves the beat.
    frame = open_frame(4'h9, 64'h5000_C500_0000_0001, 16'd0);
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge clk);
      open_valid = 1'b1;
      open_data = frame[255 - 64*beat -: 64];
      open_last = beat == 3;
      open_src_phy = 4'd0;
      open_dst_port = 4'd1;
      while (open_ready !== 1'b1)
        @(negedge clk);
      @(posedge clk);
    end
    @(negedge clk);
    open_valid = 1'b0;
    open_last = 1'b0;

    // Expect the accept, then the frame on tx of phy 1
    cycles = 0;
    while (resp_valid !== 1'b1 && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    check(resp_valid === 1'b1 && resp_data === 16'h1100, $sformatf("accept of the OPEN (%h after %0d cycles)", resp_data, cycles));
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

    // Status registers, after the snapshot has caught up
    repeat (8) @(posedge pclk);
    apb_access(1'b0, 12'h080, 32'b0, rdata);
    check(rdata === 32'h0000_0011, $sformatf("PHY_STATUS[0] shows the connection (%h)", rdata));
    apb_access(1'b0, 12'h0C0, 32'b0, rdata);
    check(rdata === 32'b0, "no framing error");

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
