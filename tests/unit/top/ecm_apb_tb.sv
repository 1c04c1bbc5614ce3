// ecm_apb unit testbench

`timescale 1ns / 1ps

module ecm_apb_tb;
  import ecm_pkg::*;

  localparam realtime CORE_PERIOD = 1.111ns;
  localparam realtime APB_PERIOD = 10ns;
  localparam int STATUS_W = 2 * NUM_PHYS + NUM_PHYS * PHY_W + 16;

  // Clocks and reset pins
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic rst;
  logic prst;

  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #3.7ns;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  ecm_reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_n), .test_mode(1'b0), .reset(rst));
  ecm_reset_sync u_apb_reset (.clk(pclk), .rst_n_in(presetn), .test_mode(1'b0), .reset(prst));

  // Device under test
  logic [11:0]                apb_paddr = '0;
  logic                       apb_psel = 1'b0;
  logic                       apb_penable = 1'b0;
  logic                       apb_pwrite = 1'b0;
  logic [31:0]                apb_pwdata = '0;
  logic [31:0]                apb_prdata;
  logic                       apb_pready;
  logic                       apb_pslverr;
  logic                       cfg_valid;
  logic [NUM_PHYS-1:0]        cfg_link_up;
  logic [NUM_PHYS*RATE_W-1:0] cfg_link_rate;
  logic [NUM_PHYS*PORT_W-1:0] cfg_port;
  logic [15:0]                cfg_prescale;
  logic                       cfg_applied = 1'b0;
  logic [NUM_PHYS-1:0]        status_connected = '0;
  logic [NUM_PHYS*PHY_W-1:0]  status_partner = '0;
  logic [NUM_PHYS-1:0]        status_pending = '0;
  logic [15:0]                status_framing_errors = '0;

  ecm_apb dut (
    .pclk                  (pclk),
    .prst                  (prst),
    .apb_paddr             (apb_paddr),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .clk                   (clk),
    .rst                   (rst),
    .cfg_valid             (cfg_valid),
    .cfg_link_up           (cfg_link_up),
    .cfg_link_rate         (cfg_link_rate),
    .cfg_port              (cfg_port),
    .cfg_prescale          (cfg_prescale),
    .cfg_applied           (cfg_applied),
    .status_connected      (status_connected),
    .status_partner        (status_partner),
    .status_pending        (status_pending),
    .status_framing_errors (status_framing_errors)
  );

  // Bookkeeping
  int checks_failed = 0;
  int tests_passed = 0;
  int tests_failed = 0;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      checks_failed++;
      $display("  FAIL at %0t: %s", $time, message);
    end
  endfunction

  task automatic finish_test(string name, int failed_before);
    if (checks_failed == failed_before) begin
      tests_passed++;
      $display("test %s: pass", name);
    end else begin
      tests_failed++;
      $display("test %s: FAIL", name);
    end
  endtask

  // Allocator stand-in: take the bank after a random wait
  int unsigned apply_wait_max = 3;
  int unsigned apply_wait = 0;
  int unsigned updates = 0;
  bit                         live_ready = 1'b0;
  logic [NUM_PHYS-1:0]        live_link_up;
  logic [NUM_PHYS*RATE_W-1:0] live_link_rate;
  logic [NUM_PHYS*PORT_W-1:0] live_port;
  logic [15:0]                live_prescale;
  logic [NUM_PHYS + 2*NUM_PHYS*4 + 15:0] bank_seen;
  bit                         bank_watched = 1'b0;
  bit                         link3_down_applied = 1'b0;

  always @(posedge clk) begin
    cfg_applied <= 1'b0;
    if (rst) begin
      live_ready <= 1'b0;
      apply_wait <= 0;
      bank_watched <= 1'b0;
    end else if (cfg_valid && !cfg_applied) begin
      if (bank_watched)
        check(bank_seen == {cfg_link_up, cfg_link_rate, cfg_port, cfg_prescale}, "bank changed while cfg_valid was high");
      bank_seen <= {cfg_link_up, cfg_link_rate, cfg_port, cfg_prescale};
      bank_watched <= 1'b1;
      if (apply_wait == 0) begin
        cfg_applied <= 1'b1;
        live_link_up <= cfg_link_up;
        live_link_rate <= cfg_link_rate;
        live_port <= cfg_port;
        live_prescale <= cfg_prescale;
        live_ready <= 1'b1;
        updates <= updates + 1;
        if (!cfg_link_up[3])
          link3_down_applied <= 1'b1;
        apply_wait <= $urandom_range(apply_wait_max, 0);
        bank_watched <= 1'b0;
      end else begin
        apply_wait <= apply_wait - 1;
      end
    end else if (!cfg_valid) begin
      bank_watched <= 1'b0;
    end
  end

  // APB master
  task automatic apb_access(input bit is_write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    apb_paddr <= address;
    apb_pwrite <= is_write;
    apb_pwdata <= wdata;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;

    // Sample in the access phase at the falling edge, clear of the rising edge
    @(negedge pclk);
    check(apb_pready === 1'b1, $sformatf("pready low in the access phase at %03h", address));
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit error_expected = 1'b0);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, wdata, rdata, error);
    check(error === error_expected, $sformatf("write %03h: pslverr %b, expected %b", address, error, error_expected));
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input bit error_expected = 1'b0);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b0, address, '0, rdata, error);
    check(rdata === expected, $sformatf("read %03h: %08h, expected %08h", address, rdata, expected));
    check(error === error_expected, $sformatf("read %03h: pslverr %b, expected %b", address, error, error_expected));
  endtask

  task automatic apb_fetch(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    apb_access(1'b0, address, '0, rdata, error);
  endtask

  // Register model
  logic [31:0] phy_config [NUM_PHYS];
  logic [15:0] prescale;

  task automatic model_reset();
    for (int phy = 0; phy < NUM_PHYS; phy++)
      phy_config[phy] = phy << 8;
    prescale = 16'd900;
  endtask

  task automatic check_registers();
    for (int phy = 0; phy < NUM_PHYS; phy++)
      apb_read(12'(4 * phy), phy_config[phy]);
    apb_read(12'h040, {16'b0, prescale});
  endtask

  // Wait until CONFIG_BUSY clears, then compare the core's configuration
  task automatic wait_applied(input int limit = 200);
    logic [31:0] status;
    int polls = 0;
    do begin
      apb_fetch(12'h044, status);
      polls++;
    end while (status[0] && polls < limit);
    check(!status[0], "CONFIG_BUSY never cleared");
    check(live_ready, "the core has no configuration");
    for (int phy = 0; phy < NUM_PHYS; phy++) begin
      check(live_link_up[phy] === phy_config[phy][0], $sformatf("phy %0d link up in the core", phy));
      check(live_link_rate[4*phy +: 4] === phy_config[phy][7:4], $sformatf("phy %0d link rate in the core", phy));
      check(live_port[4*phy +: 4] === phy_config[phy][11:8], $sformatf("phy %0d port in the core", phy));
    end
    check(live_prescale === prescale, "prescale in the core");
  endtask

  task automatic write_random_config(input int count);
    for (int n = 0; n < count; n++) begin
      int phy = $urandom_range(NUM_PHYS, 0);
      logic [31:0] value = $urandom;
      if (phy == NUM_PHYS) begin
        apb_write(12'h040 | 12'($urandom_range(3, 0)), value);
        prescale = value[15:0];
      end else begin
        apb_write(12'(4 * phy) | 12'($urandom_range(3, 0)), value);
        phy_config[phy] = value & 32'h0000_0FF1;
      end
    end
  endtask

  // Status inputs, driven in the core domain. They clear at the first core
  // edge in reset, as the allocator's registers do.
  bit status_counting = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1)
      {status_framing_errors, status_pending, status_partner, status_connected} <= '0;
    else if (status_counting)
      status_framing_errors <= status_framing_errors + 16'd1;
  end

  task automatic drive_status(input logic [STATUS_W-1:0] value);
    @(posedge clk);
    {status_framing_errors, status_pending, status_partner, status_connected} <= value;
  endtask

  task automatic check_status();
    for (int phy = 0; phy < NUM_PHYS; phy++)
      apb_read(12'h080 + 12'(4 * phy), {23'b0, status_pending[phy], status_partner[4*phy +: 4], 3'b0, status_connected[phy]});
    apb_read(12'h0C0, {16'b0, status_framing_errors});
  endtask

  task automatic random_status();
    logic [STATUS_W-1:0] value;
    for (int word = 0; word < STATUS_W; word += 32)
      value[word +: 32] = $urandom;
    drive_status(value);
    repeat (8) @(posedge pclk);
  endtask

  // Core reset alone, with an optional APB write in the first cycle after it
  task automatic core_reset(input int cycles, input bit write_first);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
    @(negedge rst);
    if (write_first) begin
      phy_config[5] = (32'h0000_0A91 ^ (cycles << 4)) & 32'h0000_0FF1;
      apb_write(12'h014, phy_config[5]);
    end
    for (int n = 0; n < 100 && !live_ready; n++)
      @(posedge pclk);
    check(live_ready, "the core was not configured again after its reset");
    wait_applied();
  endtask

  // Core reset alone, started at an offset from a snapshot toggle. Count the
  // pclk edges until the copy in apb shows the reset state.
  localparam int OFFSET_STEPS = 128;
  localparam realtime OFFSET_STEP = 0.35ns;
  int zero_edges_max = 0;

  task automatic core_reset_at(input int steps);
    int edges = 0;
    random_status();
    @(dut.status_toggle);
    repeat (steps) #(OFFSET_STEP);
    fork
      begin
        rst_n = 1'b0;
        @(posedge rst);
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
      end
      begin
        while (edges < 40 && {dut.framing_errors_q, dut.pending_q, dut.partner_q, dut.connected_q} != '0) begin
          @(negedge pclk);
          edges++;
        end
      end
    join
    check({dut.framing_errors_q, dut.pending_q, dut.partner_q, dut.connected_q} == '0,
          $sformatf("status not 0 within %0d pclk edges of a core reset at offset %0d", edges, steps));
    if (edges > zero_edges_max)
      zero_edges_max = edges;
    wait (rst === 1'b0);
    for (int n = 0; n < 100 && !live_ready; n++)
      @(posedge pclk);
    check(live_ready, "the core was not configured again after its reset");
    wait_applied();
    check_status();
  endtask

  // Age of the copy in apb, in core cycles, with a count on the framing
  // error input. The limit is 6 pclk and 4 core cycles.
  localparam int AGE_LIMIT = int'($ceil(6 * APB_PERIOD / CORE_PERIOD)) + 4;
  int age_max = 0;

  task automatic measure_age(input int cycles);
    status_counting = 1'b1;
    repeat (20) @(posedge pclk);
    for (int n = 0; n < cycles; n++) begin
      int age;
      @(negedge pclk);
      age = int'(status_framing_errors - dut.framing_errors_q);
      if (age > age_max)
        age_max = age;
    end
    status_counting = 1'b0;
  endtask

  // Count the pclk edges from the end of the APB reset until the status is
  // copied. The first copy is due at the 6th edge.
  localparam int FIRST_COPY_LIMIT = 7;
  int first_copy_edges = 0;

  task automatic count_first_copy();
    first_copy_edges = 0;
    while (first_copy_edges < 40 && dut.framing_errors_q != status_framing_errors) begin
      @(negedge pclk);
      first_copy_edges++;
    end
  endtask

  // Test sequence
  int failed_before;

  initial begin : main
    $display("ecm_apb unit test");
    model_reset();

    // Hold both resets, and look at the bus during the APB reset
    apb_psel <= 1'b1;
    apb_penable <= 1'b1;
    apb_paddr <= 12'h040;
    repeat (4) @(posedge pclk);
    failed_before = checks_failed;
    for (int n = 0; n < 4; n++) begin
      @(posedge pclk);
      check(apb_pready === 1'b0, "pready high during the APB reset");
      check(apb_prdata === 32'b0, "prdata not 0 during the APB reset");
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    rst_n <= 1'b1;
    presetn <= 1'b1;
    @(negedge prst);
    apb_read(12'h044, 32'h1);
    check_registers();
    wait_applied();
    finish_test("reset_values", failed_before);

    // Register map and update of the core
    failed_before = checks_failed;
    write_random_config(40);
    apb_read(12'h044, 32'h1);
    check_registers();
    wait_applied();
    finish_test("register_map", failed_before);

    // Unmapped and read-only addresses
    failed_before = checks_failed;
    for (int n = 0; n < 6; n++) begin
      automatic logic [11:0] address = n == 0 ? 12'h048 : n == 1 ? 12'h07C : n == 2 ? 12'h0C4 : n == 3 ? 12'h100 : n == 4 ? 12'h800 : 12'hFFC;
      apb_read(address, 32'b0, 1'b1);
      apb_write(address, 32'hFFFF_FFFF, 1'b1);
    end
    apb_write(12'h044, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h080, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h0BC, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h0C0, 32'hFFFF_FFFF, 1'b1);
    apb_read(12'h044, 32'h0);
    check_registers();
    check_status();
    finish_test("errors", failed_before);

    // Status snapshot
    failed_before = checks_failed;
    drive_status({16'hFFFF, {NUM_PHYS{1'b1}}, {NUM_PHYS*PHY_W{1'b1}}, {NUM_PHYS{1'b1}}});
    repeat (8) @(posedge pclk);
    check_status();
    for (int n = 0; n < 4; n++) begin
      random_status();
      check_status();
    end
    finish_test("status_snapshot", failed_before);

    // Updates that overlap a slow core
    failed_before = checks_failed;
    apply_wait_max = 60;
    for (int n = 0; n < 6; n++) begin
      write_random_config(12);
      wait_applied(400);
    end
    apply_wait_max = 3;
    check_registers();
    finish_test("slow_core", failed_before);

    // Core reset alone, short and long, with each state of the request toggle
    failed_before = checks_failed;
    for (int n = 0; n < 4; n++) begin
      for (int tries = 0; tries < 4 && dut.config_request != n[0]; tries++) begin
        write_random_config(1);
        wait_applied();
      end
      check(dut.config_request == n[0], "request toggle not in the state wanted");
      $display("  core reset %0d, request toggle %b", n, dut.config_request);
      core_reset(n < 2 ? 4 : 300, n[0] ^ n[1]);
      check_registers();
      random_status();
      check_status();
    end
    finish_test("core_reset", failed_before);

    // Core reset alone at many offsets from a snapshot toggle
    failed_before = checks_failed;
    for (int step = 0; step < OFFSET_STEPS; step++)
      core_reset_at(step);
    $display("  %0d core resets, status 0 in apb within %0d pclk edges", OFFSET_STEPS, zero_edges_max);
    finish_test("core_reset_offsets", failed_before);

    // Snapshot age
    failed_before = checks_failed;
    measure_age(400);
    $display("  snapshot age at most %0d core cycles, limit %0d", age_max, AGE_LIMIT);
    check(age_max <= AGE_LIMIT, $sformatf("snapshot %0d core cycles old", age_max));
    finish_test("snapshot_age", failed_before);

    // APB reset alone, with a read in the first cycle after it
    failed_before = checks_failed;
    write_random_config(10);
    wait_applied();
    @(posedge pclk);
    presetn <= 1'b0;
    @(posedge prst);
    model_reset();
    repeat (4) @(posedge pclk);
    check(apb_pready === 1'b0, "pready high during the APB reset");
    presetn <= 1'b1;
    @(negedge prst);
    fork
      count_first_copy();
    join_none
    apb_read(12'h044, 32'h1);
    apb_read(12'h00C, phy_config[3]);
    wait_applied();
    check_registers();
    repeat (8) @(posedge pclk);
    check_status();
    $display("  status copied %0d pclk edges after the APB reset, limit %0d", first_copy_edges, FIRST_COPY_LIMIT);
    check(status_framing_errors != 16'd0, "no count to copy after the APB reset");
    check(first_copy_edges <= FIRST_COPY_LIMIT, "status copied late after the APB reset");
    finish_test("apb_reset", failed_before);

    // APB reset while a slow core still serves an update
    failed_before = checks_failed;
    apply_wait_max = 80;
    for (int n = 0; n < 4; n++) begin
      write_random_config(3);
      repeat (n) @(posedge pclk);
      presetn <= 1'b0;
      @(posedge prst);
      model_reset();
      repeat (4) @(posedge pclk);
      presetn <= 1'b1;
      @(negedge prst);
      wait_applied(400);
    end
    apply_wait_max = 3;
    check_registers();
    finish_test("apb_reset_during_update", failed_before);

    // Link written down and up again while an update is outstanding
    failed_before = checks_failed;
    apply_wait_max = 80;
    for (int n = 0; n < 4; n++) begin
      phy_config[3] = 32'h0000_03B1;
      apb_write(12'h00C, phy_config[3]);
      wait_applied(400);
      apb_write(12'h040, {16'b0, prescale});
      repeat (n) @(posedge pclk);
      link3_down_applied = 1'b0;
      apb_write(12'h00C, 32'h0000_03B0);
      apb_write(12'h00C, phy_config[3]);
      wait_applied(400);
      check(link3_down_applied, $sformatf("core never saw phy 3 down (gap %0d)", n));
    end
    apply_wait_max = 3;
    finish_test("link_bounce", failed_before);

    $display("%0d updates applied", updates);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0)
      $fatal(1, "ecm_apb unit test failed");
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $fatal(1, "watchdog: the test did not finish");
  end

endmodule
