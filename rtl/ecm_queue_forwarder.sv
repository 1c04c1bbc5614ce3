// Frame forwarder

module ecm_queue_forwarder
  import ecm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [NUM_PHYS-1:0]     grant_src,
  input  logic [NUM_PHYS*4-1:0]   grant_dst,
  input  logic [NUM_PHYS-1:0]     break_mask,
  output logic                    read_request,
  output logic [PHY_W-1:0]        read_src,
  input  logic                    read_grant,
  input  logic [FRAME_W-1:0]      read_data,
  output logic [NUM_PHYS-1:0]     cancel_release,
  output logic                    fwd_valid,
  output logic [PHY_W-1:0]        fwd_phy,
  output logic [DWORD_W-1:0]      fwd_dword,
  output logic                    fwd_done,
  output logic [PHY_W-1:0]        fwd_done_src
);

  logic [NUM_PHYS-1:0] request_q;
  logic [PHY_W-1:0] destination_q [NUM_PHYS];
  logic [NUM_PHYS-1:0] broken;
  logic [NUM_PHYS-1:0] pick;
  logic [NUM_PHYS-1:0] issued;
  logic issue;

  logic read_q;
  logic read_broken_q;
  logic [PHY_W-1:0] read_source_q;
  logic [PHY_W-1:0] read_target_q;
  logic capture;

  logic active_q;
  logic send_q;
  logic sent_before_q;
  logic [2:0] count_q;
  logic [PHY_W-1:0] source_q;
  logic [PHY_W-1:0] target_q;
  logic [FRAME_W-1:0] buffer_q;
  logic buffer_clk;
  logic hit_active;
  logic last_send;
  logic active_next;

  // Cancel a waiting forward when its connection breaks
  always_comb begin
    for (int phy = 0; phy < NUM_PHYS; phy++) begin
      broken[phy] = request_q[phy] & (break_mask[phy] | break_mask[destination_q[phy]]);
    end
  end

  // Read one granted frame when the buffer is free or empties this cycle
  ecm_queue_arbiter #(
    .WIDTH (NUM_PHYS)
  ) u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (request_q),
    .advance     (issue),
    .grant       (pick),
    .grant_index (read_src)
  );

  assign last_send = send_q & (count_q == 3'd7);
  assign read_request = (request_q != '0) & ~read_q & (~active_q | last_send);
  assign issue = read_request & read_grant;
  assign issued = issue ? pick : '0;
  assign cancel_release = broken & ~issued;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= '0;
      read_q <= 1'b0;
    end else begin
      request_q <= (request_q & ~broken & ~issued) | grant_src;
      read_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int phy = 0; phy < NUM_PHYS; phy++) begin
      if (grant_src[phy]) begin
        destination_q[phy] <= grant_dst[4*phy +: 4];
      end
    end
    read_source_q <= read_src;
    read_target_q <= destination_q[read_src];
    read_broken_q <= broken[read_src];
  end

  // Take the frame word unless the connection broke while it was read
  assign capture = read_q & ~read_broken_q & ~break_mask[read_source_q] & ~break_mask[read_target_q];

  // Send eight dwords, never three in consecutive cycles
  assign hit_active = break_mask[source_q] | break_mask[target_q];
  assign active_next = capture | (active_q & ~last_send & ~hit_active);

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      send_q <= 1'b0;
      sent_before_q <= 1'b0;
    end else begin
      active_q <= active_next;
      send_q <= active_next & ~(send_q & sent_before_q);
      sent_before_q <= send_q;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      count_q <= '0;
      source_q <= read_source_q;
      target_q <= read_target_q;
    end else if (send_q) begin
      count_q <= count_q + 3'd1;
    end
  end

  ecm_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (capture | send_q),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_q <= capture ? read_data : {buffer_q[FRAME_W-DWORD_W-1:0], DWORD_W'(0)};
  end

  // Drop the dword of a connection that breaks in this cycle
  assign fwd_valid = send_q & ~hit_active;
  assign fwd_phy = target_q;
  assign fwd_dword = buffer_q[FRAME_W-1 -: DWORD_W];
  assign fwd_done = fwd_valid & (count_q == 3'd7);
  assign fwd_done_src = source_q;

endmodule
