// Clock gate

module ecm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // Open the gate during reset, because a synchronous reset reaches the
  // gated flops only through an edge that the gate lets through.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
