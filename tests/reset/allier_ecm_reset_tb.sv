// Four-state reset check

`timescale 1ns/1ps

module allier_ecm_reset_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [15:0] rx_valid = '0;
  logic [511:0] rx_data = '0;
  logic [31:0] rx_tag = '0;
  logic [15:0] rx_ready;
  logic [15:0] tx_valid;
  logic [511:0] tx_data;
  logic [31:0] tx_tag;
  logic [15:0] tx_ready = '0;
  logic open_valid = 1'b0;
  logic [63:0] open_data = '0;
  logic open_last = 1'b0;
  logic [3:0] open_src_phy = '0;
  logic [3:0] open_dst_port = '0;
  logic open_ready;
  logic resp_valid;
  logic [15:0] resp_data;
  logic resp_ready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  int passed = 0;
  int failed = 0;

  allier_ecm dut (.*);

  always #0.5555 clk = ~clk;
  always #5 pclk = ~pclk;

  // Check the control outputs of one clock domain
  task automatic check_core(input string phase);
    if ($isunknown({rx_ready, tx_valid, open_ready, resp_valid})) begin
      failed++;
      $display("FAIL %s: core control output unknown: rx_ready %h tx_valid %h open_ready %b resp_valid %b",
               phase, rx_ready, tx_valid, open_ready, resp_valid);
    end else begin
      passed++;
    end
  endtask

  task automatic check_apb(input string phase);
    if ($isunknown({apb_pready, apb_pslverr})) begin
      failed++;
      $display("FAIL %s: apb control output unknown: pready %b pslverr %b", phase, apb_pready, apb_pslverr);
    end else begin
      passed++;
    end
  endtask

  // Read a status register, which must be 0 with no traffic
  task automatic check_status_read(input logic [11:0] address);
    @(negedge pclk);
    apb_paddr = address;
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1;
    if (apb_prdata !== 32'b0) begin
      failed++;
      $display("FAIL status read %03h after reset: %h", address, apb_prdata);
    end else begin
      passed++;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    // Hold both resets for 8 cycles of the slower clock
    $display("reset check: both resets low from an unknown start");
    repeat (8) @(posedge pclk);
    repeat (4) @(posedge clk);
    check_core("core reset held");
    check_apb("apb reset held");

    // Release both and watch the first cycles
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("reset check: resets released");
    fork
      begin
        repeat (40) begin
          @(negedge clk);
          check_core("after core reset");
        end
        repeat (4) begin
          @(negedge pclk);
          check_apb("after apb reset");
        end
      end

      // Read the status through its first snapshots
      repeat (8) begin
        check_status_read(12'h080);
        check_status_read(12'h0C0);
      end
    join

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
