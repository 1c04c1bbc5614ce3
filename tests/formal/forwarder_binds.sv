// Forwarder proof bindings

bind allier_ecm formal_operating_mode u_operating_mode (.*);

`ifdef TRANSMIT_CLOSE_ASSUMED
bind ecm_allocator transmit_close_assumption u_transmit_close (.*);
`endif

`ifdef ACTIVE_PAIR_CHECK
bind ecm_queue_forwarder forwarder_active_pair_check u_active_pair_check (.*);
`endif

`ifdef READ_PAIR_CHECK
bind ecm_queue_forwarder forwarder_read_pair_check u_read_pair_check (.*);
`endif

`ifdef MUTANT_SHADOW
bind ecm_queue_forwarder forwarder_mutant_shadow u_mutant_shadow (.*, .arbiter_after(u_arbiter.after_q));
`endif

`ifdef PAIR_LEMMAS
bind allier_ecm forwarder_pair_lemmas u_pair_lemmas (
  .clk             (clk),
  .rst             (rst),
  .phase           (u_allocator.phase_q),
  .pass_second     (u_allocator.pass_p1_q),
  .walking         (u_allocator.walking_q),
  .fresh_grant     (u_allocator.fresh_grant_q),
  .connected       (u_allocator.connected_q),
  .partner         (u_allocator.partner_q),
  .frame_due       (u_allocator.frame_due_q),
  .tx_ended        (u_allocator.tx_ended_q),
  .break_mask      (u_allocator.break_mask_q),
  .fresh_sources      (u_allocator.fresh_sources),
  .fresh_destinations (u_allocator.fresh_destinations),
  .slot_valid      (u_allocator.slot_valid_q),
  .answered        (u_allocator.answer_q),
  .slot_source     (u_allocator.slot_src),
  .slot_source_onehot (u_allocator.slot_src_onehot),
  .new_connections (u_allocator.new_connections),
  .grant_source    (u_allocator.grant_src_q),
  .request         (u_open_queue.u_forwarder.request_q),
  .destination     ({>>{u_open_queue.u_forwarder.destination_q}}),
  .read_q          (u_open_queue.u_forwarder.read_q),
  .read_broken_q   (u_open_queue.u_forwarder.read_broken_q),
  .read_source     (u_open_queue.u_forwarder.read_source_q),
  .read_target     (u_open_queue.u_forwarder.read_target_q),
  .active          (u_open_queue.u_forwarder.active_q),
  .send            (u_open_queue.u_forwarder.send_q),
  .source          (u_open_queue.u_forwarder.source_q),
  .target          (u_open_queue.u_forwarder.target_q)
);
`endif

`ifdef ALLOCATOR_INVARIANTS_ASSUMED
bind ecm_allocator allocator_invariant_assumptions u_invariant_assumptions (
  .clk               (clk),
  .rst               (rst),
  .fresh_grant       (fresh_grant_q),
  .partner_count_ok  (partner_count_ok),
  .partner_symmetric (partner_symmetric),
  .grant_served      (grant_served),
  .new_connections   (new_connections),
  .busy              (busy),
  .pass_second       (pass_p1_q),
  .pass_grant        (pass_grant),
  .grant_sources     (grant_sources),
  .column_grant      (column_grant)
);
`endif
