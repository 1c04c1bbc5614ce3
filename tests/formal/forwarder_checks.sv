// Forwarder proof checks

// Start every trace in reset and run in functional mode
module formal_operating_mode (
  input logic clk,
  input logic rst,
  input logic scan_en
);

  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @* begin
    if (!started) assume (rst);
    assume (!scan_en);
  end

endmodule

// Mutant 91: a break of the target always breaks the source as well
module forwarder_active_pair_check (
  input logic        clk,
  input logic        rst,
  input logic        active_q,
  input logic        send_q,
  input logic [15:0] break_mask,
  input logic [3:0]  source_q,
  input logic [3:0]  target_q
);

  always @* begin
    if (!rst) begin
      send_within_active: assert (!send_q || active_q);
      active_break_paired: assert (!(active_q && break_mask[target_q]) || break_mask[source_q]);
    end
  end

endmodule

// Mutant 12: a break of the read source always breaks its target as well
module forwarder_read_pair_check (
  input logic        clk,
  input logic        rst,
  input logic        read_q,
  input logic        read_broken_q,
  input logic [15:0] break_mask,
  input logic [3:0]  read_source_q,
  input logic [3:0]  read_target_q
);

  always @* begin
    if (!rst) begin
      read_break_paired: assert (!(read_q && !read_broken_q && break_mask[read_source_q]) || break_mask[read_target_q]);
    end
  end

endmodule

// Compare the outputs of the forwarder and its mutated shadow
module forwarder_outputs_match (
  input logic        clk,
  input logic        rst,
  input logic        read_request,
  input logic        mutant_read_request,
  input logic [3:0]  read_src,
  input logic [3:0]  mutant_read_src,
  input logic [15:0] cancel_release,
  input logic [15:0] mutant_cancel_release,
  input logic        fwd_valid,
  input logic        mutant_fwd_valid,
  input logic [3:0]  fwd_phy,
  input logic [3:0]  mutant_fwd_phy,
  input logic [31:0] fwd_dword,
  input logic [31:0] mutant_fwd_dword,
  input logic        fwd_done,
  input logic        mutant_fwd_done,
  input logic [3:0]  fwd_done_src,
  input logic [3:0]  mutant_fwd_done_src
);

  // Compare the data fields only where their consumers read them
  always @* begin
    if (!rst) begin
      request_same: assert (mutant_read_request == read_request);
      request_source_same: assert (!read_request || mutant_read_src == read_src);
      cancel_same: assert (mutant_cancel_release == cancel_release);
      forward_same: assert (mutant_fwd_valid == fwd_valid);
      forward_data_same: assert (!fwd_valid || (mutant_fwd_phy == fwd_phy && mutant_fwd_dword == fwd_dword));
      done_same: assert (mutant_fwd_done == fwd_done);
      done_source_same: assert (!fwd_done || mutant_fwd_done_src == fwd_done_src);
    end
  end

endmodule

// Hold the state of the mutated shadow equal to the forwarder's
module forwarder_state_match (
  input logic         clk,
  input logic         rst,
  input logic [15:0]  request_q,
  input logic [15:0]  mutant_request_q,
  input logic [63:0]  destination_q,
  input logic [63:0]  mutant_destination_q,
  input logic [15:0]  arbiter_after,
  input logic [15:0]  mutant_arbiter_after,
  input logic         read_q,
  input logic         mutant_read_q,
  input logic         read_broken_q,
  input logic         mutant_read_broken_q,
  input logic [3:0]   read_source_q,
  input logic [3:0]   mutant_read_source_q,
  input logic [3:0]   read_target_q,
  input logic [3:0]   mutant_read_target_q,
  input logic         active_q,
  input logic         mutant_active_q,
  input logic         send_q,
  input logic         mutant_send_q,
  input logic         sent_before_q,
  input logic         mutant_sent_before_q,
  input logic [2:0]   count_q,
  input logic [2:0]   mutant_count_q,
  input logic [3:0]   source_q,
  input logic [3:0]   mutant_source_q,
  input logic [3:0]   target_q,
  input logic [3:0]   mutant_target_q,
  input logic [255:0] buffer_q,
  input logic [255:0] mutant_buffer_q
);

  always @* begin
    if (!rst) begin
      control_same: assert (mutant_request_q == request_q && mutant_arbiter_after == arbiter_after
                            && mutant_read_q == read_q && mutant_active_q == active_q
                            && mutant_send_q == send_q && mutant_sent_before_q == sent_before_q);
      for (int phy = 0; phy < 16; phy++) begin
        assert (!request_q[phy] || mutant_destination_q[4*phy +: 4] == destination_q[4*phy +: 4]);
      end
      read_same: assert (!read_q || (mutant_read_broken_q == read_broken_q && mutant_read_source_q == read_source_q
                                     && mutant_read_target_q == read_target_q));
      frame_same: assert (!active_q || (mutant_count_q == count_q && mutant_source_q == source_q
                                        && mutant_target_q == target_q && mutant_buffer_q == buffer_q));
    end
  end

endmodule

// The transmit side of a connected phy reports no close in the first cycle
// of its connection, nor before the frame of its connection has arrived
module transmit_close_assumption (
  input logic [15:0] close_sent,
  input logic [15:0] connected_q,
  input logic [15:0] fresh_sources,
  input logic [15:0] fresh_destinations,
  input logic [15:0] frame_due_q
);

  always @* assume ((close_sent & connected_q & (fresh_sources | fresh_destinations | frame_due_q)) == '0);

endmodule

// Hold each forwarded pair connected, or broken on both sides, from its
// grant to the last dword of its frame
module forwarder_pair_lemmas (
  input logic             clk,
  input logic             rst,
  input logic             phase,
  input logic             pass_second,
  input logic             walking,
  input logic [7:0]       fresh_grant,
  input logic [15:0]      connected,
  input logic [15:0][3:0] partner,
  input logic [15:0]      frame_due,
  input logic [15:0]      tx_ended,
  input logic [15:0]      break_mask,
  input logic [15:0]      fresh_sources,
  input logic [15:0]      fresh_destinations,
  input logic [7:0]       slot_valid,
  input logic [7:0]       answered,
  input logic [7:0][3:0]  slot_source,
  input logic [7:0][15:0] slot_source_onehot,
  input logic [15:0]      new_connections,
  input logic [15:0]      grant_source,
  input logic [15:0]      request,
  input logic [63:0]      destination,
  input logic             read_q,
  input logic             read_broken_q,
  input logic [3:0]       read_source,
  input logic [3:0]       read_target,
  input logic             active,
  input logic             send,
  input logic [3:0]       source,
  input logic [3:0]       target
);

  logic [15:0] new_connections_before = '0;
  logic [15:0] connected_before = '0;
  logic [15:0] fresh;

  always @(posedge clk) begin
    new_connections_before <= new_connections;
    connected_before <= connected;
  end

  assign fresh = fresh_sources | fresh_destinations;

  // Tell whether a source and its destination still form one connection
  function automatic logic held(input logic [3:0] first, input logic [3:0] second);
    logic paired;
    logic broken_together;
    paired = connected[first] && connected[second] && partner[first] == second && partner[second] == first
          && !fresh[first] && !fresh[second] && frame_due[second] && !tx_ended[second];
    broken_together = break_mask[first] && break_mask[second];
    return first != second && (paired || broken_together);
  endfunction

  // Mark the sources that each stage of the forwarder holds
  logic [15:0] reading;
  logic [15:0] sending;

  assign reading = read_q ? 16'(1) << read_source : '0;
  assign sending = active ? 16'(1) << source : '0;

  always @* begin
    if (!rst) begin
      break_walks: assert (break_mask == '0 || walking);
      pass_not_walking: assert (!pass_second || !walking);
      fresh_not_walking: assert (fresh_grant == '0 || !walking);
      break_disconnects: assert ((break_mask & connected) == '0);
      grant_after_break: assert (grant_source == '0 || break_mask == '0);
      stages_apart: assert ((grant_source & (request | reading | sending)) == '0
                            && (fresh_sources & (grant_source | request | reading | sending)) == '0
                            && (request & (reading | sending)) == '0 && (reading & sending) == '0);
      pass_phase: assert (!pass_second || phase);
      fresh_phase: assert (fresh_grant == '0 || !phase);
      fresh_were_new: assert ((fresh & ~new_connections_before) == '0);
      fresh_were_idle: assert ((fresh & connected_before) == '0);
      fresh_apart: assert ((fresh_sources & fresh_destinations) == '0);
      fresh_granted: assert ((fresh_grant & ~answered) == '0);
      fresh_counted: assert ($countones(fresh_sources) == $countones(fresh_grant)
                             && $countones(fresh_destinations) == $countones(fresh_grant));
      for (int slot = 0; slot < 8; slot++) begin
        assert (!(slot_valid[slot] || answered[slot]) || slot_source_onehot[slot] == 16'(1) << slot_source[slot]);
      end
      fresh_connected: assert (((fresh_sources | fresh_destinations) & ~(connected & ~tx_ended)) == '0);
      for (int phy = 0; phy < 16; phy++) begin
        assert (!grant_source[phy] || held(4'(phy), partner[phy]));
        assert (!request[phy] || held(4'(phy), destination[4*(15-phy) +: 4]));
      end
      read_held: assert (!(read_q && !read_broken_q) || held(read_source, read_target));
      active_held: assert (!active || held(source, target));
      send_active: assert (!send || active);
    end
  end

endmodule

// The allocator's own invariants, as its RTL states them
module allocator_invariant_assumptions (
  input logic        clk,
  input logic        rst,
  input logic [7:0]  fresh_grant,
  input logic [15:0] partner_count_ok,
  input logic [15:0] partner_symmetric,
  input logic [7:0]  grant_served,
  input logic [15:0] new_connections,
  input logic [15:0] busy,
  input logic        pass_second,
  input logic [7:0]  pass_grant,
  input logic [15:0] grant_sources,
  input logic [15:0] column_grant
);

  always @* begin
    if (!rst) begin
      assume (fresh_grant != '0 || partner_count_ok == '1);
      assume (fresh_grant != '0 || partner_symmetric == '1);
      assume (grant_served == '1);
      assume ((new_connections & busy) == '0);
      assume (!pass_second || (grant_sources & column_grant) == '0);
      assume (!pass_second || $countones(grant_sources) == $countones(pass_grant));
    end
  end

endmodule
