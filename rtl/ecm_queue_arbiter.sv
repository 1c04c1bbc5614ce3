// Round-robin arbiter

module ecm_queue_arbiter #(
  parameter int WIDTH = 16,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [WIDTH-1:0]   request,
  input  logic               advance,
  output logic [WIDTH-1:0]   grant,
  output logic [INDEX_W-1:0] grant_index
);

  logic [WIDTH-1:0] after_q;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;
  logic [WIDTH-1:0] after_grant;

  // Prefer requests above the last grant, then wrap around
  assign masked = request & after_q;
  assign candidates = (masked != '0) ? masked : request;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      after_grant[bit_index] = seen;
      seen = seen | candidates[bit_index];
    end
  end

  assign grant = candidates & ~after_grant;

  always_comb begin
    grant_index = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      grant_index = grant_index | (grant[bit_index] ? INDEX_W'(bit_index) : '0);
    end
  end

  // Move the pointer past the granted position
  always_ff @(posedge clk) begin
    if (rst) begin
      after_q <= '0;
    end else if (advance) begin
      after_q <= after_grant;
    end
  end

endmodule
