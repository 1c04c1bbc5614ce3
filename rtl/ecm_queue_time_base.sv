// Microsecond time base

module ecm_queue_time_base
  import ecm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [15:0]      prescale,
  output logic [KEY_W-1:0] time_now
);

  logic [15:0] count_q;
  logic tick;

  // Count down to a tick and reload with one less than the prescale, so a
  // prescale of 0 or 1 ticks every cycle. A new prescale takes effect at the
  // next tick.
  assign tick = count_q == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      time_now <= '0;
    end else begin
      count_q <= tick ? ((prescale == '0) ? 16'd0 : prescale - 16'd1) : count_q - 16'd1;
      if (tick) begin
        time_now <= time_now + KEY_W'(1);
      end
    end
  end

endmodule
