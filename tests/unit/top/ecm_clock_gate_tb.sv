// Clock gate testbench

`timescale 1ns / 1ps

module ecm_clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic reset = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   passed = 0;
  int   failed = 0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  ecm_clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Count pulses of the gated clock and check that each one is a whole high phase
  int   pulses = 0;
  logic open_at_edge;

  always @(posedge clk) begin
    open_at_edge = enable | reset | test_enable;
    #0.01;
    if (gated_clk !== open_at_edge) begin
      errors++;
      $display("  FAIL at %0t: gated clock %b, gate inputs %b before the edge", $realtime, gated_clk, open_at_edge);
    end
  end

  always @(posedge gated_clk) begin
    pulses++;
    if (clk !== 1'b1) begin
      errors++;
      $display("  FAIL at %0t: gated clock rose while the clock is low", $realtime);
    end
  end

  always @(negedge gated_clk)
    if (clk !== 1'b0) begin
      errors++;
      $display("  FAIL at %0t: gated clock fell while the clock is high", $realtime);
    end

  // Change the gate inputs at random points of both clock phases, off the
  // clock edges by 3 ps to keep the reference free of races
  task automatic run(input string name, input int cycles, ref logic input_pin);
    int errors_before = errors;
    for (int n = 0; n < cycles; n++) begin
      #($urandom_range(90, 5) / 100.0);
      input_pin = $urandom_range(1, 0);
    end
    input_pin = 1'b0;
    #2;
    if (errors == errors_before) begin
      passed++;
      $display("test %s: pass", name);
    end else begin
      failed++;
      $display("test %s: FAIL", name);
    end
  endtask

  initial begin
    $display("clock gate test");
    #0.003;
    run("enable", 400, enable);
    run("reset", 400, reset);
    run("test_enable", 400, test_enable);
    if (pulses == 0) begin
      failed++;
      $display("test pulses: FAIL, the gated clock never rose");
    end
    $display("%0d gated clock pulses", pulses);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "clock gate test failed");
    $finish;
  end

endmodule
