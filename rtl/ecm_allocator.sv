// Connection allocator

module ecm_allocator
  import ecm_pkg::*;
#(
  parameter int RANK_SLOTS = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  cfg_valid,
  input  logic [15:0]           cfg_link_up,
  input  logic [63:0]           cfg_link_rate,
  input  logic [63:0]           cfg_port,
  input  logic [15:0]           cfg_prescale,
  output logic                  cfg_applied,

  output logic [15:0]           live_link_up,
  output logic [63:0]           live_link_rate,
  output logic [63:0]           live_port,
  output logic [15:0]           live_prescale,
  output logic                  cfg_ready,
  output logic                  cfg_update,

  output logic [15:0]           pending_src,

  input  logic                  arrive_valid,
  input  logic [3:0]            arrive_src,

  input  logic                  qrej_valid,
  output logic                  qrej_ready,
  output logic                  resp_room,
  input  logic [3:0]            qrej_result,
  input  logic [3:0]            qrej_src,
  input  logic [3:0]            qrej_port,
  input  logic                  qrej_clear_pending,

  input  logic                  load_valid,
  output logic                  load_ready,
  input  logic [KEY_W-1:0]      load_key,
  input  logic [SAS_W-1:0]      load_sas,
  input  logic [3:0]            load_src,
  input  logic [3:0]            load_port,
  input  logic [3:0]            load_rate,

  input  logic [NUM_PHYS*KEY_W-1:0] source_key,
  input  logic [63:0]           source_port,
  input  logic [63:0]           source_rate,

  output logic [15:0]           drop_src,
  output logic [15:0]           grant_src,
  output logic [63:0]           grant_dst,

  input  logic                  fwd_done,
  input  logic [3:0]            fwd_done_src,

  output logic [15:0]           connect_mask,
  output logic [63:0]           connect_partner,
  output logic [15:0]           rx_open,
  output logic [15:0]           tx_open,
  input  logic [15:0]           rx_close,
  input  logic [15:0]           close_sent,
  output logic [15:0]           break_mask,
  output logic [15:0]           break_hold,
  output logic [15:0]           break_close,
  output logic [15:0]           break_close_shown,
  input  logic [15:0]           frame_shown,
  output logic [15:0]           rx_drop,
  output logic [15:0]           accept_wait,

  output logic                  resp_valid,
  input  logic                  resp_ready,
  output logic [15:0]           resp_data,

  output logic [15:0]           status_connected,
  output logic [63:0]           status_partner
);

  // The window has a slot for every phy, because a phy has at most one
  // pending OPEN: slot n holds the OPEN of source phy n, whose key, port and
  // rate the OPEN queue keeps for as long as it is pending. The ranker
  // compares a new slot with RANK_SLOTS others a cycle.
  localparam int SLOTS = NUM_PHYS;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int RANK_STEPS = (SLOTS + RANK_SLOTS - 1) / RANK_SLOTS;
  localparam int STEP_W = (RANK_STEPS > 1) ? $clog2(RANK_STEPS) : 1;

  // configuration in force
  logic [15:0] live_link_up_q;
  logic [15:0][3:0] live_rate_q;
  logic [15:0][3:0] live_port_q;
  logic [15:0] live_prescale_q;
  logic cfg_ready_q;
  logic cfg_applied_q;

  // pass sequencing
  logic phase_q;
  logic pass_p1_q;
  logic [3:0] diagonal_q;
  logic walking_q;
  logic [SLOT_W-1:0] walk_index_q;

  // window slots
  logic [SLOTS-1:0] slot_valid_q;
  logic [SLOTS-1:0] slot_ranked_q;
  wire [SLOTS-1:0][KEY_W-1:0] slot_key;
  wire [SLOTS-1:0][SAS_W-1:0] slot_sas;
  wire [SLOTS-1:0][3:0] slot_src;
  wire [SLOTS-1:0][15:0] slot_src_onehot;
  wire [SLOTS-1:0][3:0] slot_port;
  wire [SLOTS-1:0][3:0] slot_rate;
  wire [SLOTS-1:0][15:0] port_mask;
  wire [SLOTS-1:0][15:0] serve_mask;
  logic [SLOTS-1:0] reserve_valid_q;
  logic [SLOTS-1:0][3:0] reserve_phy_q;
  logic [SLOTS-1:0] answer_q;
  logic [SLOTS-1:0][2:0] answer_code_q;
  logic [SLOTS-1:0][3:0] answer_dst_q;
  wire [SLOTS-1:0][SLOTS-1:0] precedence;
  wire [SLOTS-1:0][SLOTS-1:0] same_port;

  // slot being ranked
  logic rank_pending_q;
  logic [STEP_W-1:0] rank_step_q;
  logic [SLOTS-1:0] rank_slot_q;
  logic [KEY_W-1:0] rank_key_q;
  logic [SAS_W-1:0] rank_sas_q;
  logic [3:0] rank_src_q;
  logic [3:0] rank_port_q;

  // phy state table
  logic [15:0] connected_q;
  logic [15:0] closing_q;
  logic [15:0] draining_q;
  logic [15:0] rx_ended_q;
  logic [15:0] frame_due_q;
  logic [15:0][3:0] partner_q;
  logic [15:0] tx_ended_q;
  logic [15:0] rx_open_q;
  logic [15:0] rx_opening_q;
  logic [15:0] tx_open_q;
  logic [15:0] reserved_q;
  logic [15:0] pending_q;

  // registered pulses
  logic [SLOTS-1:0] fresh_grant_q;
  logic [15:0] drop_src_q;
  logic [15:0] grant_src_q;
  logic [15:0] connect_mask_q;
  logic [15:0] break_mask_q;
  logic [15:0] break_hold_q;
  logic [15:0] break_close_q;

  logic [15:0] busy;
  logic [15:0] answering;

  assign busy = connected_q | closing_q | draining_q;

  always_comb begin
    answering = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      answering = answering | (answer_q[slot] ? slot_src_onehot[slot] : '0);
    end
  end

  // Drain up to two answers a cycle into the response FIFO

  logic [SLOTS-1:0] drain_first;
  logic [SLOTS-1:0] drain_second;
  logic [SLOTS-1:0] drain_rest;
  logic [4:0] fifo_free;
  logic lane_first_push;
  logic lane_second_push;
  logic drain_complete;
  logic [15:0] lane_first_data;
  logic [15:0] lane_second_data;
  logic [SLOTS-1:0] drained;
  logic [15:0] drained_src;
  logic qrej_push;

  assign drain_first = answer_q & (~answer_q + 1'b1);
  assign drain_rest = answer_q & ~drain_first;
  assign drain_second = drain_rest & (~drain_rest + 1'b1);

  assign lane_first_push = (drain_first != '0) & (fifo_free != '0);
  assign lane_second_push = (drain_second != '0) & (fifo_free > 5'd1);
  assign drain_complete = ((drain_rest & ~drain_second) == '0)
                        & ((drain_first == '0) | lane_first_push)
                        & ((drain_second == '0) | lane_second_push);

  always_comb begin
    lane_first_data = '0;
    lane_second_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [15:0] word;
      word = {slot_port[slot], answer_dst_q[slot], slot_src[slot], 1'b0, answer_code_q[slot]};
      lane_first_data = lane_first_data | (drain_first[slot] ? word : '0);
      lane_second_data = lane_second_data | (drain_second[slot] ? word : '0);
    end
  end

  assign drained = (lane_first_push ? drain_first : '0) | (lane_second_push ? drain_second : '0);

  always_comb begin
    drained_src = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      drained_src = drained_src | (drained[slot] ? slot_src_onehot[slot] : '0);
    end
  end

  // Queue rejects take the room that the lanes leave. Hold them in a cycle
  // of a drop, because the queue then withdraws a recheck reject of a
  // dropped source, which already has its answer from here.
  assign qrej_ready = (fifo_free > (5'(lane_first_push) + 5'(lane_second_push))) & (drop_src_q == '0);
  assign qrej_push = qrej_valid & qrej_ready;

  // Let the queue take an OPEN only while three entries are free. One is for
  // a reject that may still be on its way, one for this OPEN's, and the third
  // stands for the output register, so that at most 16 answers are held.
  assign resp_room = fifo_free > 5'd2;

  ecm_alloc_response_fifo #(
    .PUSHES(3)
  ) u_response_fifo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push_valid  ({qrej_push, lane_second_push, lane_first_push}),
    .push_data   ({{qrej_port, 4'd0, qrej_src, qrej_result}, lane_second_data, lane_first_data}),
    .free_entries(fifo_free),
    .resp_valid  (resp_valid),
    .resp_ready  (resp_ready),
    .resp_data   (resp_data)
  );

  // Sequence passes, configuration updates and the recheck walk

  logic pass_start;
  logic apply_now;
  logic walk_last;
  logic [SLOTS-1:0] walk_slot;

  // A pass starts only once the previous pass's answers are all in the FIFO,
  // so that responses keep the order of their passes
  assign pass_start = ~phase_q & ~walking_q & ~cfg_valid & drain_complete;
  assign apply_now = cfg_valid & ~walking_q & ~pass_p1_q & (fresh_grant_q == '0);
  assign walk_last = (walk_index_q == SLOT_W'(SLOTS - 1));

  always_comb begin
    walk_slot = '0;
    walk_slot[walk_index_q] = walking_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
      pass_p1_q <= 1'b0;
      diagonal_q <= '0;
      walking_q <= 1'b0;
      walk_index_q <= '0;
    end else begin
      phase_q <= ~phase_q;
      pass_p1_q <= pass_start;
      diagonal_q <= diagonal_q + 4'(pass_p1_q);
      if (apply_now) begin
        walking_q <= 1'b1;
      end else if (walk_last) begin
        walking_q <= 1'b0;
      end
      walk_index_q <= walking_q ? walk_index_q + 1'b1 : '0;
    end
  end

  // Take the bank between passes and break the connections that it ends

  logic [15:0] port_changed;
  logic [15:0] broken_self;
  logic [15:0] partner_broken;
  logic [15:0] break_now;

  always_comb begin
    for (int phy = 0; phy < 16; phy++) begin
      port_changed[phy] = (cfg_port[4*phy +: 4] != live_port_q[phy]);
    end
    broken_self = apply_now ? (busy & (~cfg_link_up | port_changed)) : '0;
    for (int phy = 0; phy < 16; phy++) begin
      partner_broken[phy] = connected_q[phy] & broken_self[partner_q[phy]];
    end
    break_now = broken_self | partner_broken;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live_link_up_q <= '0;
      live_rate_q <= '0;
      live_prescale_q <= '0;
      cfg_ready_q <= 1'b0;
      cfg_applied_q <= 1'b0;
      for (int phy = 0; phy < 16; phy++) begin
        live_port_q[phy] <= 4'(phy);
      end
    end else begin
      cfg_applied_q <= apply_now;
      if (apply_now) begin
        live_link_up_q <= cfg_link_up;
        live_rate_q <= cfg_link_rate;
        live_port_q <= cfg_port;
        live_prescale_q <= cfg_prescale;
        cfg_ready_q <= 1'b1;
      end
    end
  end

  // Compute the phy masks of a loaded or rechecked slot

  logic load_fire;
  logic [3:0] mask_port;
  logic [3:0] mask_rate;
  logic [15:0] new_port_mask;
  logic [15:0] new_serve_mask;
  logic [15:0] walk_others;
  logic walk_bad_destination;
  logic walk_no_destination;
  logic walk_bad_rate;
  logic walk_source_down;
  logic walk_reject;
  logic [2:0] walk_code;

  assign mask_port = walking_q ? slot_port[walk_index_q] : load_port;
  assign mask_rate = walking_q ? slot_rate[walk_index_q] : load_rate;

  always_comb begin
    for (int phy = 0; phy < 16; phy++) begin
      new_port_mask[phy] = (live_port_q[phy] == mask_port);
      new_serve_mask[phy] = new_port_mask[phy] & (live_rate_q[phy] >= mask_rate);
    end
  end

  assign walk_others = live_link_up_q & ~slot_src_onehot[walk_index_q];

  // Check the next slot of the walk a cycle ahead and register the result, because the walk's own
  // in-port vector arrives too late for one more gate level. The walk starts in the cycle after
  // the update is applied, so the first slot is checked against the bank being applied. Loads
  // and updates wait while the walk runs, so the slot and the configuration stay as checked.
  logic [SLOT_W-1:0] loopback_index;
  logic [15:0][3:0] loopback_ports;
  logic walk_loopback_q;

  assign loopback_index = walking_q ? walk_index_q + 1'b1 : '0;
  assign loopback_ports = apply_now ? cfg_port : live_port_q;

  always_ff @(posedge clk) begin
    walk_loopback_q <= (loopback_ports[slot_src[loopback_index]] == slot_port[loopback_index]);
  end

  assign walk_bad_destination = walk_loopback_q;
  assign walk_no_destination = ~|(new_port_mask & walk_others);
  assign walk_bad_rate = ~|(new_serve_mask & walk_others);

  // Answer the OPEN of a source whose link went down with a retry, because
  // its link layer has been reset and no longer waits for an answer
  assign walk_source_down = ~|(live_link_up_q & slot_src_onehot[walk_index_q]);
  assign walk_reject = walking_q & slot_valid_q[walk_index_q]
                     & (walk_no_destination | walk_bad_rate | walk_source_down | walk_bad_destination);
  assign walk_code = walk_source_down ? RESULT_RETRY[2:0]
                   : walk_bad_destination ? RESULT_BAD_DESTINATION[2:0]
                   : walk_no_destination ? RESULT_NO_DESTINATION[2:0] : RESULT_BAD_RATE[2:0];

  // Load one OPEN into the lowest free slot in the first cycle of a pass

  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] load_slot;

  assign slot_free = ~slot_valid_q & ~answer_q;
  assign load_slot = SLOTS'(1) << load_src;
  assign load_ready = ~phase_q & ~walking_q & ~cfg_valid & (drop_src_q == '0);
  assign load_fire = load_valid & load_ready;

  // Store the SAS address and the masks behind clock gates, because they change only when the slot
  // is loaded or walked
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic field_clk;
    logic mask_clk;

    ecm_clock_gate u_field_gate (
      .clk        (clk),
      .enable     (load_fire & load_slot[slot]),
      .reset      (rst),
      .test_enable(scan_en),
      .gated_clk  (field_clk)
    );

    ecm_clock_gate u_mask_gate (
      .clk        (clk),
      .enable     ((load_fire & load_slot[slot]) | walk_slot[slot]),
      .reset      (rst),
      .test_enable(scan_en),
      .gated_clk  (mask_clk)
    );

    logic [SAS_W-1:0] sas_q;
    logic [15:0] port_mask_q;
    logic [15:0] serve_mask_q;

    always_ff @(posedge field_clk) begin
      sas_q <= load_sas;
    end

    always_ff @(posedge mask_clk) begin
      port_mask_q <= new_port_mask;
      serve_mask_q <= new_serve_mask;
    end

    assign slot_key[slot] = source_key[KEY_W*slot +: KEY_W];
    assign slot_sas[slot] = sas_q;
    assign slot_src[slot] = 4'(slot);
    assign slot_src_onehot[slot] = 16'(1) << slot;
    assign slot_port[slot] = source_port[4*slot +: 4];
    assign slot_rate[slot] = source_rate[4*slot +: 4];
    assign port_mask[slot] = port_mask_q;
    assign serve_mask[slot] = serve_mask_q;
  end

  // Rank the new slot against the others, RANK_SLOTS a cycle. The first
  // step runs in the cycle of the load, straight from the load register, so
  // that the OPEN is ranked for the next pass at every window size.

  logic rank_clk;
  logic [STEP_W-1:0] rank_step;
  logic [SLOTS-1:0] ranking_slot;
  logic [KEY_W-1:0] ranking_key;
  logic [SAS_W-1:0] ranking_sas;
  logic [3:0] ranking_src;
  logic [3:0] ranking_port;
  logic rank_last;
  logic [SLOTS-1:0] rank_compared;
  logic [RANK_SLOTS-1:0] lane_wins;
  logic [SLOTS-1:0] rank_wins;

  ecm_clock_gate u_rank_gate (
    .clk        (clk),
    .enable     (load_fire),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    rank_slot_q <= load_slot;
    rank_key_q <= load_key;
    rank_sas_q <= load_sas;
    rank_src_q <= load_src;
    rank_port_q <= load_port;
  end

  assign rank_step = rank_pending_q ? rank_step_q : '0;
  assign ranking_slot = rank_pending_q ? rank_slot_q : load_slot;
  assign ranking_key = rank_pending_q ? rank_key_q : load_key;
  assign ranking_sas = rank_pending_q ? rank_sas_q : load_sas;
  assign ranking_src = rank_pending_q ? rank_src_q : load_src;
  assign ranking_port = rank_pending_q ? rank_port_q : load_port;
  assign rank_last = (rank_step_q == STEP_W'(RANK_STEPS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      rank_pending_q <= 1'b0;
      rank_step_q <= '0;
    end else begin
      rank_pending_q <= (load_fire & (RANK_STEPS > 1)) | (rank_pending_q & ~rank_last);
      rank_step_q <= load_fire ? STEP_W'(1) : rank_step_q + 1'b1;
    end
  end

  // Lane i compares the slots i, i + RANK_SLOTS and so on, one a step
  for (genvar lane = 0; lane < RANK_SLOTS; lane++) begin : g_rank
    logic [KEY_W-1:0] other_key;
    logic [SAS_W-1:0] other_sas;
    logic [3:0] other_src;

    always_comb begin
      other_key = slot_key[lane];
      other_sas = slot_sas[lane];
      other_src = slot_src[lane];
      for (int step = 1; step < RANK_STEPS; step++) begin
        if ((rank_step == STEP_W'(step)) && (step * RANK_SLOTS + lane < SLOTS)) begin
          other_key = slot_key[(step * RANK_SLOTS + lane) % SLOTS];
          other_sas = slot_sas[(step * RANK_SLOTS + lane) % SLOTS];
          other_src = slot_src[(step * RANK_SLOTS + lane) % SLOTS];
        end
      end
    end

    ecm_alloc_rank_compare u_compare (
      .first_key  (ranking_key),
      .first_sas  (ranking_sas),
      .first_src  (ranking_src),
      .second_key (other_key),
      .second_sas (other_sas),
      .second_src (other_src),
      .first_wins (lane_wins[lane])
    );
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      rank_wins[slot] = lane_wins[slot % RANK_SLOTS];
      rank_compared[slot] = (load_fire | rank_pending_q) & (rank_step == STEP_W'(slot / RANK_SLOTS));
    end
  end

  logic [SLOTS-1:0] rank_same_port;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      rank_same_port[slot] = (ranking_port == slot_port[slot]);
    end
  end

  // Keep one bit for each pair of slots, because the precedence order is
  // antisymmetric and the port relation symmetric
  for (genvar first = 0; first < SLOTS; first++) begin : g_first
    assign precedence[first][first] = 1'b0;
    assign same_port[first][first] = 1'b1;
    for (genvar second = first + 1; second < SLOTS; second++) begin : g_second
      logic first_above_q;
      logic same_port_q;

      always_ff @(posedge clk) begin
        if (ranking_slot[first] & rank_compared[second]) begin
          first_above_q <= rank_wins[second];
          same_port_q <= rank_same_port[second];
        end else if (ranking_slot[second] & rank_compared[first]) begin
          first_above_q <= ~rank_wins[first];
          same_port_q <= rank_same_port[first];
        end
      end

      assign precedence[first][second] = first_above_q;
      assign precedence[second][first] = ~first_above_q;
      assign same_port[first][second] = same_port_q;
      assign same_port[second][first] = same_port_q;
    end
  end


  // Run the pass

  logic [SLOTS-1:0] row_grant;
  logic [SLOTS-1:0][3:0] row_phy;
  logic [15:0] column_grant;
  logic claim_valid;
  logic [SLOTS-1:0] claim_row;
  logic [15:0] victim_phy;
  logic [SLOTS-1:0] victim_row;
  logic [SLOTS-1:0] pass_grant;
  logic [SLOTS-1:0] pass_victim;
  logic [SLOTS-1:0] pass_claim;
  logic [15:0] qrej_clearing;

  // Clear the pending bit of a queued OPEN whose recheck reject moves now
  assign qrej_clearing = (qrej_push & qrej_clear_pending) ? (16'(1) << qrej_src) : '0;

  ecm_alloc_pass #(
    .ROWS(SLOTS)
  ) u_pass (
    .clk            (clk),
    .diagonal       (diagonal_q),
    .row_ranked     (slot_valid_q & slot_ranked_q),
    .row_present    (slot_valid_q),
    .row_src        (slot_src_onehot),
    .port_mask      (port_mask),
    .serve_mask     (serve_mask),
    .row_reserved   (reserve_valid_q),
    .row_reserve_phy(reserve_phy_q),
    .precedence     (precedence),
    .same_port      (same_port),
    .phy_precedence (precedence),
    .phy_idle       (~busy),
    .phy_reserved   (reserved_q),
    .link_up        (live_link_up_q),
    .pending        (pending_q),
    .answering      (answering),
    .row_grant      (row_grant),
    .row_phy        (row_phy),
    .column_grant   (column_grant),
    .claim_valid    (claim_valid),
    .claim_row      (claim_row),
    .victim_phy     (victim_phy),
    .victim_row     (victim_row)
  );

  assign pass_grant = pass_p1_q ? row_grant : '0;
  assign pass_victim = (pass_p1_q & claim_valid) ? victim_row : '0;
  assign pass_claim = (pass_p1_q & claim_valid) ? claim_row : '0;

  logic [3:0] victim_index;

  always_comb begin
    victim_index = '0;
    for (int phy = 0; phy < 16; phy++) begin
      victim_index = victim_index | (victim_phy[phy] ? 4'(phy) : 4'd0);
    end
  end

  // Update the slot states

  logic [SLOTS-1:0] slot_rejected;
  logic [SLOTS-1:0] slot_answered;
  logic [SLOTS-1:0] slot_release;
  logic [15:0] reserve_release;
  logic [15:0] rejected_sources;
  logic [15:0] arrival;
  logic [SLOTS-1:0] reserve_lost;

  // Give up a reservation when its phy sends a new OPEN before the claimant
  // is granted it. The phy is then a pending source, which no pass grants,
  // and its OPEN takes part again, so the two OPENs meet by rank once more.
  // Give up every reservation at a configuration update too, because the
  // update can move the phy out of the claimant's reach, and a claimant that
  // still starves claims again by rank.
  assign arrival = arrive_valid ? (16'(1) << arrive_src) : '0;

  assign slot_rejected = pass_victim | (walk_reject ? walk_slot : '0);
  assign slot_answered = pass_grant | slot_rejected;
  assign slot_release = slot_answered | pass_claim;

  always_comb begin
    reserve_release = '0;
    rejected_sources = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      reserve_release = reserve_release
                      | ((slot_release[slot] & reserve_valid_q[slot]) ? (16'(1) << reserve_phy_q[slot]) : '0);
      rejected_sources = rejected_sources | (slot_rejected[slot] ? slot_src_onehot[slot] : '0);
      reserve_lost[slot] = reserve_valid_q[slot] & arrival[reserve_phy_q[slot]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
      slot_ranked_q <= '0;
      answer_q <= '0;
      reserve_valid_q <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (load_fire & load_slot[slot]) begin
          slot_valid_q[slot] <= 1'b1;
        end else if (slot_answered[slot]) begin
          slot_valid_q[slot] <= 1'b0;
        end
        if (load_fire & load_slot[slot]) begin
          slot_ranked_q[slot] <= (RANK_STEPS == 1);
        end else if (rank_pending_q & rank_last & rank_slot_q[slot]) begin
          slot_ranked_q[slot] <= 1'b1;
        end
        if (slot_answered[slot]) begin
          answer_q[slot] <= 1'b1;
        end else if (drained[slot]) begin
          answer_q[slot] <= 1'b0;
        end
        if (pass_claim[slot]) begin
          reserve_valid_q[slot] <= 1'b1;
        end else if (slot_release[slot] | (load_fire & load_slot[slot]) | reserve_lost[slot] | apply_now) begin
          reserve_valid_q[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (pass_claim[slot]) begin
        reserve_phy_q[slot] <= victim_index;
      end
      if (pass_grant[slot]) begin
        answer_code_q[slot] <= RESULT_ACCEPT[2:0];
        answer_dst_q[slot] <= row_phy[slot];
      end else if (pass_victim[slot]) begin
        answer_code_q[slot] <= RESULT_RETRY[2:0];
        answer_dst_q[slot] <= '0;
      end else if (walk_reject & walk_slot[slot]) begin
        answer_code_q[slot] <= walk_code;
        answer_dst_q[slot] <= '0;
      end
    end
  end

  // Connect the phys of a pass's grants in the cycle after it

  logic [15:0] grant_sources;
  logic [15:0] fresh_sources;
  logic [15:0] fresh_destinations;
  logic [15:0][3:0] fresh_partner;

  always_comb begin
    grant_sources = '0;
    fresh_sources = '0;
    fresh_destinations = '0;
    fresh_partner = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [15:0] destination_onehot;
      destination_onehot = fresh_grant_q[slot] ? (16'(1) << answer_dst_q[slot]) : '0;
      grant_sources = grant_sources | (pass_grant[slot] ? slot_src_onehot[slot] : '0);
      fresh_sources = fresh_sources | (fresh_grant_q[slot] ? slot_src_onehot[slot] : '0);
      fresh_destinations = fresh_destinations | destination_onehot;
      for (int phy = 0; phy < 16; phy++) begin
        if (fresh_grant_q[slot] & slot_src_onehot[slot][phy]) begin
          fresh_partner[phy] = fresh_partner[phy] | answer_dst_q[slot];
        end
        if (destination_onehot[phy]) begin
          fresh_partner[phy] = fresh_partner[phy] | slot_src[slot];
        end
      end
    end
  end

  // Track closes until both directions have ended

  logic [15:0] new_connections;
  logic [15:0] ended;
  logic [15:0] both_ended;
  logic [15:0] forward_done;

  assign new_connections = pass_p1_q ? (column_grant | grant_sources) : '0;
  assign ended = tx_ended_q | (close_sent & connected_q);
  assign forward_done = fwd_done ? (connected_q & (16'(1) << fwd_done_src)) : '0;

  always_comb begin
    for (int phy = 0; phy < 16; phy++) begin
      both_ended[phy] = connected_q[phy] & ended[phy] & ended[partner_q[phy]];
    end
  end

  // Mark granted phys whose buffer has not yet received the frame
  logic [15:0] frame_arrived;

  always_comb begin
    for (int phy = 0; phy < 16; phy++) begin
      frame_arrived[phy] = fwd_done & (partner_q[phy] == fwd_done_src);
    end
  end

  // Wind down the partner of a broken phy whose link is up. It keeps its
  // transmit register until taken and gets a close unless the direction into
  // it has ended. It drains its own direction up to its close, so that a late
  // close stays out of the next connection. A phy whose own port changed keeps
  // its transmit register too, but gets no close and does not drain.
  logic [15:0] accept_wait_q;
  logic [15:0] frame_buffered_q;
  logic [15:0] break_close_shown_q;
  logic [15:0] frame_unseen;
  logic [15:0] partner_kept;
  logic [15:0] self_kept;
  logic [15:0] hold_now;
  logic [15:0] close_now;
  logic [15:0] close_shown_now;
  logic [15:0] drain_now;
  logic [15:0] break_closed;
  logic [15:0] drain_shown;

  // A granted phy whose frame is still forwarded or waits in its buffer is
  // decided in the cycle after the break from its rate matcher's frame_shown,
  // because a frame dword can still be loaded in the cycle of the break. The
  // rate matcher closes on the same flag, so its close and the drain agree.
  assign frame_unseen = frame_due_q | frame_buffered_q;

  // A source's tx shows its register from the cycle after its accept has
  // left the response bus, and the break's flush or hold acts in the cycle
  // after the break. An accept that leaves in the cycle of the break
  // therefore counts as gone: such a source keeps its register. A source
  // whose accept still waits has shown nothing, so it keeps nothing.
  logic [15:0] accept_left;
  logic [15:0] accept_shows;

  always_comb begin
    accept_left = '0;
    if (resp_valid & resp_ready & (resp_data[3:0] == RESULT_ACCEPT)) begin
      accept_left[resp_data[7:4]] = 1'b1;
    end
  end

  assign accept_shows = ~accept_wait_q | accept_left;
  assign partner_kept = partner_broken & ~broken_self & cfg_link_up;
  assign self_kept = broken_self & cfg_link_up & (connected_q | closing_q) & accept_shows;
  // A phy whose end is reported in this cycle shows nothing more on tx
  assign hold_now = (partner_kept | self_kept) & ~ended & ~close_sent;
  assign close_now = hold_now & partner_kept & ~frame_unseen;
  assign close_shown_now = hold_now & partner_kept & frame_unseen;
  assign drain_now = partner_kept & ~frame_unseen & ~rx_ended_q & ~rx_close;

  // Drain a granted phy that the rate matcher closes
  assign break_closed = break_close_q | (break_close_shown_q & frame_shown);
  assign drain_shown = break_close_shown_q & frame_shown & ~rx_ended_q & ~rx_close;

  // Check that a break drains exactly the phys that it closes, apart from a
  // phy whose own close has come or whose incoming direction had ended
  a_break_close_drains: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ($past(break_closed & ~rx_ended_q & ~rx_close) & ~draining_q) == '0);

  // Check that a phy reports the end of its direction once, since no new
  // connection can show on its tx within two cycles of the last one
  a_close_sent_once: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (close_sent & ($past(close_sent) | $past(close_sent, 2))) == '0);

  a_break_drain_closed: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (draining_q & ~$past(draining_q | close_now | ended | break_closed)) == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      connected_q <= '0;
      closing_q <= '0;
      draining_q <= '0;
      rx_ended_q <= '0;
      frame_due_q <= '0;
      frame_buffered_q <= '0;
      tx_ended_q <= '0;
      rx_open_q <= '0;
      rx_opening_q <= '0;
      tx_open_q <= '0;
      reserved_q <= '0;
      pending_q <= '0;
    end else begin
      connected_q <= (connected_q & ~both_ended & ~break_now) | new_connections;
      closing_q <= (closing_q & ~close_sent & ~broken_self) | hold_now;
      draining_q <= (draining_q & ~rx_close & ~broken_self) | drain_now | drain_shown;
      rx_ended_q <= (rx_ended_q | rx_close) & ~new_connections;
      frame_due_q <= ((frame_due_q & ~frame_arrived) | fresh_destinations) & ~fresh_sources;
      frame_buffered_q <= ((frame_buffered_q & ~frame_shown) | (frame_due_q & frame_arrived & ~frame_shown))
                        & ~fresh_sources & ~fresh_destinations;
      tx_ended_q <= ended & ~both_ended & ~break_now & ~new_connections;
      // Open the granted phy's receive direction a cycle after the connect
      // pulse, because the crossbar loads its select register from that pulse
      // and looks up the partner's credit through the register
      rx_opening_q <= fresh_destinations;
      // A frame that completes in the cycle of a break opens nothing
      rx_open_q <= (((rx_open_q | rx_opening_q) & ~rx_close) | forward_done) & ~break_now;
      tx_open_q <= (tx_open_q & ~close_sent & ~break_now) | fresh_sources | fresh_destinations;
      reserved_q <= (reserved_q & ~reserve_release & ~arrival & ~{16{apply_now}})
                  | ((pass_p1_q & claim_valid) ? victim_phy : '0);
      pending_q <= (pending_q & ~drained_src & ~qrej_clearing) | arrival;
    end
  end

  // Reset the partners too, because they index the close and break logic
  always_ff @(posedge clk) begin
    if (rst) begin
      partner_q <= '0;
    end else begin
      for (int phy = 0; phy < 16; phy++) begin
        if (fresh_sources[phy] | fresh_destinations[phy]) begin
          partner_q[phy] <= fresh_partner[phy];
        end
      end
    end
  end

  // Hold the transmit side of a granted source until its accept has left
  // the response bus, so that its link layer sees the accept before any
  // dword of the connection, a break close included
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_wait_q <= '0;
    end else begin
      accept_wait_q <= (accept_wait_q & ~accept_left) | fresh_sources;
    end
  end

  // Register the pulses to the other units

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_grant_q <= '0;
      drop_src_q <= '0;
      grant_src_q <= '0;
      connect_mask_q <= '0;
      break_mask_q <= '0;
      break_hold_q <= '0;
      break_close_q <= '0;
      break_close_shown_q <= '0;
    end else begin
      fresh_grant_q <= pass_grant;
      // Every reject from here frees the OPEN's frame in the queue
      drop_src_q <= rejected_sources;
      grant_src_q <= fresh_sources;
      connect_mask_q <= fresh_sources | fresh_destinations;
      break_mask_q <= break_now;
      break_hold_q <= hold_now;
      break_close_q <= close_now;
      break_close_shown_q <= close_shown_now;
    end
  end

  assign cfg_applied = cfg_applied_q;
  assign live_link_up = live_link_up_q;
  assign live_link_rate = live_rate_q;
  assign live_port = live_port_q;
  assign live_prescale = live_prescale_q;
  assign cfg_ready = cfg_ready_q;
  assign cfg_update = cfg_applied_q;
  assign pending_src = pending_q;
  assign drop_src = drop_src_q;
  assign grant_src = grant_src_q;
  // The partner table holds the new partners in the cycle of the pulses
  assign grant_dst = partner_q;
  assign connect_mask = connect_mask_q;
  assign connect_partner = partner_q;
  assign rx_open = rx_open_q;
  assign tx_open = tx_open_q;
  assign break_mask = break_mask_q;
  assign break_hold = break_hold_q;
  assign break_close = break_close_q;
  assign break_close_shown = break_close_shown_q;
  assign rx_drop = draining_q;
  assign accept_wait = accept_wait_q;
  assign status_connected = connected_q & ~(fresh_sources | fresh_destinations);
  assign status_partner = partner_q;

  // Show a phy as not connected in the cycle its partner is written, so that
  // a connected phy in the status always shows its current partner
  for (genvar phy = 0; phy < 16; phy++) begin : g_status
    a_status_partner_current : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      status_connected[phy] |=> $stable(status_partner[4*phy +: 4]));
  end

  // Invariants of the phy state table

  logic [15:0] partner_count_ok;
  logic [15:0] partner_symmetric;
  logic [SLOTS-1:0] grant_served;

  always_comb begin
    for (int phy = 0; phy < 16; phy++) begin
      int count;
      count = 0;
      for (int other = 0; other < 16; other++) begin
        count = count + int'(connected_q[other] && (partner_q[other] == 4'(phy)));
      end
      partner_count_ok[phy] = (count <= 1);
      partner_symmetric[phy] = ~connected_q[phy]
                             | (connected_q[partner_q[phy]] & (partner_q[partner_q[phy]] == 4'(phy)));
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      grant_served[slot] = ~pass_grant[slot]
                         | (slot_valid_q[slot] & slot_ranked_q[slot] & serve_mask[slot][row_phy[slot]]);
    end
  end

  // Partners are written in the cycle after the grant, so skip that cycle
  a_one_partner: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (fresh_grant_q == '0) |-> (partner_count_ok == '1));

  a_partner_symmetric: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (fresh_grant_q == '0) |-> (partner_symmetric == '1));

  // A pass reads the pending sources a cycle before it grants, so an OPEN
  // that arrives in between does not stop the grant of its source phy
  a_granted_usable: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pass_p1_q |-> ((column_grant & ~(~busy & live_link_up_q & ~$past(pending_q))) == '0));

  // A source's new OPEN finds its slot free, because the source stays pending until its answer is drained
  a_load_slot_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    load_fire |-> slot_free[load_src]);

  // A load finds the ranker free, because loads come at most every second cycle
  a_ranker_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    load_fire |-> (~rank_pending_q | rank_last));

  a_granted_serves: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    grant_served == '1);

  a_source_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pass_p1_q |-> ((grant_sources & (busy | reserved_q)) == '0));

  a_no_double_connect: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (new_connections & busy) == '0);

  a_drain_unconnected: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (draining_q & (connected_q | rx_open_q)) == '0);

endmodule
