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
  logic [15:0] last_count;
  logic tick;

  // Count up to one less than the prescale, so a prescale of 0 or 1 ticks
  // every cycle. The count is compared rather than reloaded, because a
  // smaller prescale must take effect at once and not after the old period.
  assign last_count = (prescale == '0) ? 16'd0 : prescale - 16'd1;
  assign tick = count_q >= last_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      time_now <= '0;
    end else begin
      count_q <= tick ? 16'd0 : count_q + 16'd1;
      if (tick) begin
        time_now <= time_now + KEY_W'(1);
      end
    end
  end

endmodule
