// Mutant forwarder shadow

module forwarder_mutant_shadow
  import ecm_pkg::*;
(
  input logic                  clk,
  input logic                  rst,
  input logic                  scan_en,
  input logic [NUM_PHYS-1:0]   grant_src,
  input logic [NUM_PHYS*4-1:0] grant_dst,
  input logic [NUM_PHYS-1:0]   break_mask,
  input logic                  read_grant,
  input logic [FRAME_W-1:0]    read_data,
  input logic                  read_request,
  input logic [PHY_W-1:0]      read_src,
  input logic [NUM_PHYS-1:0]   cancel_release,
  input logic                  fwd_valid,
  input logic [PHY_W-1:0]      fwd_phy,
  input logic [DWORD_W-1:0]    fwd_dword,
  input logic                  fwd_done,
  input logic [PHY_W-1:0]      fwd_done_src,

  // State of the forwarder it shadows
  input logic [NUM_PHYS-1:0]   request_q,
  input logic [PHY_W-1:0]      destination_q [NUM_PHYS],
  input logic [NUM_PHYS-1:0]   arbiter_after,
  input logic                  read_q,
  input logic                  read_broken_q,
  input logic [PHY_W-1:0]      read_source_q,
  input logic [PHY_W-1:0]      read_target_q,
  input logic                  active_q,
  input logic                  send_q,
  input logic                  sent_before_q,
  input logic [2:0]            count_q,
  input logic [PHY_W-1:0]      source_q,
  input logic [PHY_W-1:0]      target_q,
  input logic [FRAME_W-1:0]    buffer_q
);

  logic                mutant_read_request;
  logic [PHY_W-1:0]    mutant_read_src;
  logic [NUM_PHYS-1:0] mutant_cancel_release;
  logic                mutant_fwd_valid;
  logic [PHY_W-1:0]    mutant_fwd_phy;
  logic [DWORD_W-1:0]  mutant_fwd_dword;
  logic                mutant_fwd_done;
  logic [PHY_W-1:0]    mutant_fwd_done_src;

  // Feed the mutant the inputs of the forwarder it shadows
  ecm_queue_forwarder_mutant u_mutant (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .grant_src      (grant_src),
    .grant_dst      (grant_dst),
    .break_mask     (break_mask),
    .read_request   (mutant_read_request),
    .read_src       (mutant_read_src),
    .read_grant     (read_grant),
    .read_data      (read_data),
    .cancel_release (mutant_cancel_release),
    .fwd_valid      (mutant_fwd_valid),
    .fwd_phy        (mutant_fwd_phy),
    .fwd_dword      (mutant_fwd_dword),
    .fwd_done       (mutant_fwd_done),
    .fwd_done_src   (mutant_fwd_done_src)
  );

  forwarder_outputs_match u_match (.*);

  // Hold the mutant's state equal to the forwarder's wherever it is used
  forwarder_state_match u_state_match (
    .clk                  (clk),
    .rst                  (rst),
    .request_q            (request_q),
    .mutant_request_q     (u_mutant.request_q),
    .destination_q        ({>>{destination_q}}),
    .mutant_destination_q ({>>{u_mutant.destination_q}}),
    .arbiter_after        (arbiter_after),
    .mutant_arbiter_after (u_mutant.u_arbiter.after_q),
    .read_q               (read_q),
    .mutant_read_q        (u_mutant.read_q),
    .read_broken_q        (read_broken_q),
    .mutant_read_broken_q (u_mutant.read_broken_q),
    .read_source_q        (read_source_q),
    .mutant_read_source_q (u_mutant.read_source_q),
    .read_target_q        (read_target_q),
    .mutant_read_target_q (u_mutant.read_target_q),
    .active_q             (active_q),
    .mutant_active_q      (u_mutant.active_q),
    .send_q               (send_q),
    .mutant_send_q        (u_mutant.send_q),
    .sent_before_q        (sent_before_q),
    .mutant_sent_before_q (u_mutant.sent_before_q),
    .count_q              (count_q),
    .mutant_count_q       (u_mutant.count_q),
    .source_q             (source_q),
    .mutant_source_q      (u_mutant.source_q),
    .target_q             (target_q),
    .mutant_target_q      (u_mutant.target_q),
    .buffer_q             (buffer_q),
    .mutant_buffer_q      (u_mutant.buffer_q)
  );

endmodule
