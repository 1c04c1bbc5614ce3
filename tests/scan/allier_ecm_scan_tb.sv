// Scan shift testbench

`timescale 1ns/1ps

module allier_ecm_scan_tb;

  `include "scan_lengths.svh"

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 64;
  localparam real HALF_PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  allier_ecm dut (.*);

  // Run both clocks in phase at the shift period
  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) pclk = ~pclk;

  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  int unsigned state [CHAINS];
  int seed = 1;
  int cycles = 0;
  int failed = 0;

  function automatic int unsigned next_state(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Return the delay at which the whole pattern of a chain comes back, or -1
  function automatic int find_delay(int chain, int bits, output logic inverted);
    for (int delay = 0; delay + bits <= seen.size(); delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int errors = 0;
        for (int bit_index = 0; bit_index < bits; bit_index++) begin
          if (seen[delay + bit_index][chain] !== (sent[bit_index][chain] ^ polarity[0])) begin
            errors++;
            break;
          end
        end
        if (errors == 0) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    int longest;

    longest = 0;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1) + seed;
      if (CHAIN_LENGTH[chain] + CHAIN_LENGTH[chain] + EXTRA_BITS > longest) begin
        longest = CHAIN_LENGTH[chain] + CHAIN_LENGTH[chain] + EXTRA_BITS;
      end
    end
    cycles = longest + 1;
    $display("scan shift: %0d chains, seed %0d, %0d cycles at %0.1f ns", CHAINS, seed, cycles, 2 * HALF_PERIOD_NS);

    // Shift the patterns in and record the outputs
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      sent.push_back(scan_in);
      if (cycle % 500 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Compare each chain's output with its pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int bits;
      int errors;
      int unknown;
      int first_error;
      logic inverted;
      logic found_inverted;
      int delay;

      length = CHAIN_LENGTH[chain];
      bits = length + EXTRA_BITS;
      errors = 0;
      unknown = 0;
      first_error = -1;
      inverted = seen[length][chain] !== sent[0][chain];
      for (int bit_index = 0; bit_index < bits; bit_index++) begin
        logic value;

        value = seen[bit_index + length][chain];
        if ($isunknown(value)) begin
          unknown++;
        end
        if (value !== (sent[bit_index][chain] ^ inverted)) begin
          errors++;
          if (first_error < 0) begin
            first_error = bit_index;
          end
        end
      end
      if (errors == 0 && unknown == 0) begin
        $display("PASS chain %0d: %0d bits back after %0d cycles%s", chain, bits, length,
                 inverted ? ", inverted" : "");
      end else begin
        failed++;
        delay = find_delay(chain, bits, found_inverted);
        $display("FAIL chain %0d: %0d of %0d bits wrong (%0d unknown) after %0d cycles, first at bit %0d; %s",
                 chain, errors, bits, unknown, length, first_error,
                 delay < 0 ? "the pattern comes back at no delay"
                           : $sformatf("the pattern comes back after %0d cycles%s", delay,
                                       found_inverted ? ", inverted" : ""));
      end
    end

    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
