// Reset synchronizer

module ecm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic reset
);

  logic stage1_q;
  logic stage2_q;

  // Shift the pin in on both edges of the reset. No ASAP7 scan flop has an
  // asynchronous reset, so assertion also waits for the clock.
  always_ff @(posedge clk) begin
    stage1_q <= ~rst_n_in;
    stage2_q <= stage1_q;
  end

  // Bypass in test mode so that the pin controls the domain directly
  assign reset = test_mode ? ~rst_n_in : stage2_q;

endmodule
