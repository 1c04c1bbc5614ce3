// OPEN frame assembly

module ecm_queue_assembly
  import ecm_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               beat_valid,
  input  logic [63:0]        beat_data,
  input  logic               beat_last,
  input  logic [PHY_W-1:0]   beat_src,
  input  logic [PORT_W-1:0]  beat_port,
  output logic [FRAME_W-1:0] frame,
  output logic               frame_done,
  output logic [PHY_W-1:0]   frame_src,
  output logic [PORT_W-1:0]  frame_port,
  output logic [21:0]        frame_wait_eighths,
  output logic [15:0]        framing_errors
);

  logic [2:0] beat_count_q;
  logic good_last;
  logic bad_last;
  logic [3:0] beat_clk;
  logic [14:0] wait_field;

  assign good_last = beat_valid & beat_last & (beat_count_q == 3'd3);
  assign bad_last = beat_valid & beat_last & (beat_count_q != 3'd3);

  // Count beats, saturating at four for an overlong frame
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count_q <= '0;
    end else if (beat_valid) begin
      beat_count_q <= beat_last ? 3'd0 : beat_count_q + {2'b00, ~beat_count_q[2]};
    end
  end

  // Store beat n at bits 255-64n downwards, so the word keeps the byte order
  for (genvar beat = 0; beat < 4; beat++) begin : g_beat
    ecm_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid & (beat_count_q[1:0] == 2'(beat))),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (beat_clk[beat])
    );

    logic [63:0] beat_reg;

    always_ff @(posedge beat_clk[beat]) begin
      beat_reg <= beat_data;
    end

    assign frame[FRAME_W-1-64*beat -: 64] = beat_reg;
  end

  // Mark a complete frame and take its sideband
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= good_last;
    end
  end

  always_ff @(posedge clk) begin
    if (good_last) begin
      frame_src <= beat_src;
      frame_port <= beat_port;
    end
  end

  // Start the wait conversion while the last beat is still on its way. With
  // bit 15 set the wait is 32768 + 1000 w us, which is 8 (125 w + 4096), so
  // only the eighth is formed here and the shift comes with the key.
  assign wait_field = frame[78:64];

  always_ff @(posedge clk) begin
    frame_wait_eighths <= (22'(wait_field) << 7) - (22'(wait_field) << 2) + 22'(wait_field) + 22'd4096;
  end

  // Count frames of the wrong length
  always_ff @(posedge clk) begin
    if (rst) begin
      framing_errors <= '0;
    end else if (bad_last && framing_errors != 16'hffff) begin
      framing_errors <= framing_errors + 16'd1;
    end
  end

endmodule
