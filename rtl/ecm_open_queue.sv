// OPEN queue

module ecm_open_queue
  import ecm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  open_valid,
  input  logic [63:0]           open_data,
  input  logic                  open_last,
  input  logic [PHY_W-1:0]      open_src_phy,
  input  logic [PORT_W-1:0]     open_dst_port,
  output logic                  open_ready,

  input  logic [15:0]           live_prescale,
  input  logic [NUM_PHYS-1:0]   live_link_up,
  input  logic [NUM_PHYS*4-1:0] live_link_rate,
  input  logic [NUM_PHYS*4-1:0] live_port,
  input  logic                  cfg_ready,
  input  logic                  cfg_update,
  input  logic [NUM_PHYS-1:0]   pending_src,

  output logic                  arrive_valid,
  output logic [PHY_W-1:0]      arrive_src,

  output logic                  qrej_valid,
  input  logic                  qrej_ready,
  input  logic                  resp_room,
  output logic [3:0]            qrej_result,
  output logic [PHY_W-1:0]      qrej_src,
  output logic [PORT_W-1:0]     qrej_port,
  output logic                  qrej_clear_pending,

  output logic                  load_valid,
  input  logic                  load_ready,
  output logic [KEY_W-1:0]      load_key,
  output logic [SAS_W-1:0]      load_sas,
  output logic [PHY_W-1:0]      load_src,
  output logic [PORT_W-1:0]     load_port,
  output logic [RATE_W-1:0]     load_rate,

  output logic [NUM_PHYS*KEY_W-1:0]  source_key,
  output logic [NUM_PHYS*PORT_W-1:0] source_port,
  output logic [NUM_PHYS*RATE_W-1:0] source_rate,

  input  logic [NUM_PHYS-1:0]   drop_src,
  input  logic [NUM_PHYS-1:0]   grant_src,
  input  logic [NUM_PHYS*4-1:0] grant_dst,
  input  logic [NUM_PHYS-1:0]   break_mask,

  output logic                  fwd_valid,
  output logic [PHY_W-1:0]      fwd_phy,
  output logic [DWORD_W-1:0]    fwd_dword,
  output logic                  fwd_done,
  output logic [PHY_W-1:0]      fwd_done_src,

  output logic [15:0]           framing_errors
);

  // Every source owns at most one frame word, and one more takes the frame
  // under decision, so 17 of the 64 words are enough
  localparam int FRAME_SLOTS = NUM_PHYS + 1;
  localparam int SLOT_W = $clog2(FRAME_SLOTS);

  function automatic logic [NUM_PHYS-1:0] first_one(logic [NUM_PHYS-1:0] bits);
    logic [NUM_PHYS-1:0] seen;
    seen = '0;
    for (int index = 1; index < NUM_PHYS; index++) begin
      seen[index] = seen[index-1] | bits[index-1];
    end
    return bits & ~seen;
  endfunction

  function automatic logic [PHY_W-1:0] index_of(logic [NUM_PHYS-1:0] onehot);
    logic [PHY_W-1:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < NUM_PHYS; bit_index++) begin
      index = index | (onehot[bit_index] ? PHY_W'(bit_index) : '0);
    end
    return index;
  endfunction

  // Frame assembly

  logic open_ready_q;
  logic beat_valid;
  logic [FRAME_W-1:0] frame;
  logic frame_done;
  logic [PHY_W-1:0] frame_src;
  logic [PORT_W-1:0] frame_port;
  logic [RATE_W-1:0] frame_rate;
  logic [21:0] frame_wait_eighths;
  logic [24:0] frame_wait_us;

  assign beat_valid = open_valid & open_ready_q;

  ecm_queue_assembly u_assembly (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (open_data),
    .beat_last      (open_last),
    .beat_src       (open_src_phy),
    .beat_port      (open_dst_port),
    .frame          (frame),
    .frame_done     (frame_done),
    .frame_src      (frame_src),
    .frame_port     (frame_port),
    .frame_wait_eighths (frame_wait_eighths),
    .framing_errors (framing_errors)
  );

  assign frame_rate = frame[243:240];
  assign frame_wait_us = frame[79] ? {frame_wait_eighths, 3'b000} : 25'(frame[78:64]);

  // Time base

  logic [KEY_W-1:0] time_now;

  ecm_queue_time_base u_time_base (
    .clk      (clk),
    .rst      (rst),
    .prescale (live_prescale),
    .time_now (time_now)
  );

  // Per-source and per-port state

  logic [NUM_PHYS-1:0] live_q;
  logic [NUM_PHYS-1:0] linked_q;
  logic [NUM_PHYS-1:0] owns_q;
  logic [NUM_PHYS-1:0] release_q;
  logic [NUM_PHYS-1:0] recheck_q;
  logic [PHY_W-1:0] next_q [NUM_PHYS];
  logic [KEY_W-1:0] key_q [NUM_PHYS];
  logic [PORT_W-1:0] port_q [NUM_PHYS];
  logic [RATE_W-1:0] rate_q [NUM_PHYS];
  logic [SLOT_W-1:0] frame_index_q [NUM_PHYS];

  logic [NUM_PHYS-1:0] nonempty_q;
  logic [PHY_W-1:0] head_q [NUM_PHYS];
  logic [PHY_W-1:0] tail_q [NUM_PHYS];

  logic [FRAME_SLOTS-1:0] free_q;
  logic [SLOT_W-1:0] free_index_q;

  // Shared checker; an arrival takes it ahead of a recheck

  logic recheck_valid_q;
  logic [PHY_W-1:0] recheck_src_q;
  logic [PORT_W-1:0] recheck_port_q;
  logic [RATE_W-1:0] recheck_rate_q;
  logic [3:0] check_result;
  logic [3:0] check_member_result;
  logic check_loopback;

  ecm_queue_checker u_checker (
    .src       (frame_done ? frame_src : recheck_src_q),
    .port      (frame_done ? frame_port : recheck_port_q),
    .rate      (frame_done ? frame_rate : recheck_rate_q),
    .link_up   (live_link_up),
    .link_rate (live_link_rate),
    .port_map  (live_port),
    .result    (check_member_result),
    .loopback  (check_loopback)
  );

  assign check_result = check_loopback ? RESULT_BAD_DESTINATION : check_member_result;

  // Decision register

  logic decision_valid_q;
  logic decision_stale_q;
  logic [PHY_W-1:0] decision_src_q;
  logic [PORT_W-1:0] decision_port_q;
  logic [RATE_W-1:0] decision_rate_q;
  logic [KEY_W-1:0] decision_key_q;
  logic [3:0] decision_result_q;
  logic [SLOT_W-1:0] decision_word_q;

  logic qrej_free;
  logic enqueue;
  logic arrival_reject;
  logic decision_done;

  assign enqueue = decision_valid_q & (decision_result_q == RESULT_ACCEPT) & ~owns_q[decision_src_q];
  assign arrival_reject = decision_valid_q & (decision_result_q != RESULT_ACCEPT) & qrej_free;
  assign decision_done = enqueue | arrival_reject;

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid_q <= 1'b0;
    end else begin
      decision_valid_q <= frame_done | (decision_valid_q & ~decision_done);
    end
  end

  // The frame is written to the free word before the decision, so a
  // rejected frame costs nothing but the unused write. A source whose link
  // is down gets a retry, as a recheck gives it, because its link layer has
  // lost the OPEN.
  always_ff @(posedge clk) begin
    if (frame_done) begin
      decision_src_q <= frame_src;
      decision_port_q <= frame_port;
      decision_rate_q <= frame_rate;
      decision_key_q <= time_now - KEY_W'(frame_wait_us);
      decision_result_q <= (pending_src[frame_src] | ~live_link_up[frame_src]) ? RESULT_RETRY : check_result;
      decision_word_q <= free_index_q;
    end
  end

  // Mark a waiting decision for a recheck when the configuration changes
  // after its check. The check itself already sees an update of its cycle.
  always_ff @(posedge clk) begin
    if (frame_done) begin
      decision_stale_q <= 1'b0;
    end else if (cfg_update) begin
      decision_stale_q <= 1'b1;
    end
  end

  // Hold the bus while a decision waits or the response FIFO is nearly full
  always_ff @(posedge clk) begin
    if (rst) begin
      open_ready_q <= 1'b0;
    end else begin
      open_ready_q <= cfg_ready & resp_room & ~(decision_valid_q & ~decision_done);
    end
  end

  assign open_ready = open_ready_q;

  // Arrival report

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= enqueue;
    end
  end

  always_ff @(posedge clk) begin
    arrive_src <= decision_src_q;
  end

  // Release stage: free one frame a cycle and unlink it if still queued

  logic [NUM_PHYS-1:0] release_pick;
  logic release_valid_q;
  logic [PHY_W-1:0] release_node_q;
  logic unlink;
  logic [PORT_W-1:0] unlink_port;
  logic [PHY_W-1:0] unlink_next;
  logic unlink_last;
  logic [NUM_PHYS-1:0] predecessor;
  logic has_predecessor;
  logic [PHY_W-1:0] predecessor_node;

  assign release_pick = first_one(release_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid_q <= 1'b0;
    end else begin
      release_valid_q <= release_q != '0;
    end
  end

  always_ff @(posedge clk) begin
    release_node_q <= index_of(release_pick);
  end

  assign unlink = release_valid_q & linked_q[release_node_q];
  assign unlink_port = port_q[release_node_q];
  assign unlink_next = next_q[release_node_q];
  assign unlink_last = unlink_next == release_node_q;

  // A tail points at itself, so the node pointing here is the predecessor
  always_comb begin
    for (int node = 0; node < NUM_PHYS; node++) begin
      predecessor[node] = linked_q[node] & (next_q[node] == release_node_q) & (PHY_W'(node) != release_node_q);
    end
  end

  assign has_predecessor = predecessor != '0;
  assign predecessor_node = index_of(predecessor);

  // Load register and window loader

  logic pop;
  logic load_cancel;
  logic direct_load;
  logic load_capture;
  logic load_fill;
  logic load_clk;
  logic recheck_busy;

  logic [NUM_PHYS-1:0] port_grant;
  logic [PHY_W-1:0] port_head;
  logic load_start;
  logic load_pick_valid_q;
  logic [PHY_W-1:0] load_pick_src_q;
  logic load_read_valid_q;
  logic [PHY_W-1:0] load_read_src_q;
  logic load_read_issue;
  logic [FRAME_W-1:0] sram_read_data;

  assign pop = load_valid & load_ready;
  assign load_cancel = drop_src[load_src] | cfg_update;

  // Load an accepted OPEN straight from the assembly register when its
  // port has nothing queued, which saves the SRAM read
  assign direct_load = enqueue & ~nonempty_q[decision_port_q] & (~load_valid | load_ready)
                     & ~recheck_busy & ~cfg_update & ~decision_stale_q;

  // Otherwise read a queue head: pick a port, read its frame, capture
  ecm_queue_arbiter #(
    .WIDTH (NUM_PHYS)
  ) u_port_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (nonempty_q),
    .advance     (load_start),
    .grant       (port_grant),
    .grant_index ()
  );

  always_comb begin
    port_head = '0;
    for (int port = 0; port < NUM_PHYS; port++) begin
      port_head = port_head | (port_grant[port] ? head_q[port] : '0);
    end
  end

  assign load_start = (~load_valid | load_ready) & ~load_pick_valid_q & ~load_read_valid_q
                    & ~recheck_busy & ~cfg_update & ~direct_load & (nonempty_q != '0);
  assign load_read_issue = load_pick_valid_q & live_q[load_pick_src_q] & ~cfg_update & ~frame_done;
  assign load_capture = load_read_valid_q & live_q[load_read_src_q] & ~drop_src[load_read_src_q]
                      & ~cfg_update & ~direct_load & ~load_valid;
  assign load_fill = direct_load | load_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pick_valid_q <= 1'b0;
      load_read_valid_q <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      load_pick_valid_q <= load_start
                         | (load_pick_valid_q & live_q[load_pick_src_q] & ~cfg_update & frame_done);
      load_read_valid_q <= load_read_issue;
      load_valid <= load_fill | (load_valid & ~load_ready & ~load_cancel);
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_pick_src_q <= port_head;
    end
    load_read_src_q <= load_pick_src_q;
  end

  ecm_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_fill),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (direct_load) begin
      load_key <= decision_key_q;
      load_sas <= frame[159:96];
      load_src <= decision_src_q;
      load_port <= decision_port_q;
      load_rate <= decision_rate_q;
    end else begin
      load_key <= key_q[load_read_src_q];
      load_sas <= sram_read_data[159:96];
      load_src <= load_read_src_q;
      load_port <= port_q[load_read_src_q];
      load_rate <= rate_q[load_read_src_q];
    end
  end

  // Recheck of queued OPENs after a configuration update

  logic [NUM_PHYS-1:0] recheck_pick;
  logic recheck_start;
  logic recheck_live;
  logic recheck_turn;
  logic recheck_source_down;
  logic recheck_fails;
  logic recheck_reject;
  logic recheck_done;

  assign recheck_busy = (recheck_q != '0) | recheck_valid_q;
  assign recheck_pick = first_one(recheck_q);
  assign recheck_live = live_q[recheck_src_q] & ~drop_src[recheck_src_q];
  assign recheck_turn = recheck_valid_q & ~frame_done;

  // Retry the OPEN of a source whose own link went down, because its link
  // layer has been reset and no longer waits for an answer
  assign recheck_source_down = ~live_link_up[recheck_src_q];

  assign recheck_fails = recheck_source_down | (check_result != RESULT_ACCEPT);
  assign recheck_reject = recheck_turn & recheck_live & recheck_fails & qrej_free & ~arrival_reject;
  assign recheck_done = recheck_turn & (~recheck_live | ~recheck_fails | recheck_reject);
  assign recheck_start = (recheck_q != '0) & (~recheck_valid_q | recheck_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      recheck_valid_q <= 1'b0;
    end else begin
      recheck_valid_q <= recheck_start | (recheck_valid_q & ~recheck_done);
    end
  end

  always_ff @(posedge clk) begin
    if (recheck_start) begin
      recheck_src_q <= index_of(recheck_pick);
      recheck_port_q <= port_q[index_of(recheck_pick)];
      recheck_rate_q <= rate_q[index_of(recheck_pick)];
    end
  end

  // Reject register, shared by arrival and recheck rejects

  logic qrej_cancel;

  assign qrej_free = ~qrej_valid | qrej_ready;

  // Withdraw a recheck reject whose OPEN the allocator answered meanwhile.
  // The allocator holds qrej_ready low in a cycle of a drop, so the reject
  // never moves as well.
  assign qrej_cancel = qrej_clear_pending & drop_src[qrej_src];

  always_ff @(posedge clk) begin
    if (rst) begin
      qrej_valid <= 1'b0;
    end else begin
      qrej_valid <= arrival_reject | recheck_reject | (qrej_valid & ~qrej_ready & ~qrej_cancel);
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_reject) begin
      qrej_result <= decision_result_q;
      qrej_src <= decision_src_q;
      qrej_port <= decision_port_q;
      qrej_clear_pending <= 1'b0;
    end else if (recheck_reject) begin
      qrej_result <= recheck_source_down ? RESULT_RETRY : check_result;
      qrej_src <= recheck_src_q;
      qrej_port <= recheck_port_q;
      qrej_clear_pending <= 1'b1;
    end
  end

  // Forwarder and SRAM port

  logic forward_request;
  logic [PHY_W-1:0] forward_src;
  logic forward_issue;
  logic [NUM_PHYS-1:0] forward_cancel;
  logic sram_enable;
  logic [FRAME_INDEX_W-1:0] sram_address;

  assign forward_issue = forward_request & ~frame_done & ~load_read_issue;

  ecm_queue_forwarder u_forwarder (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .grant_src      (grant_src),
    .grant_dst      (grant_dst),
    .break_mask     (break_mask),
    .read_request   (forward_request),
    .read_src       (forward_src),
    .read_grant     (forward_issue),
    .read_data      (sram_read_data),
    .cancel_release (forward_cancel),
    .fwd_valid      (fwd_valid),
    .fwd_phy        (fwd_phy),
    .fwd_dword      (fwd_dword),
    .fwd_done       (fwd_done),
    .fwd_done_src   (fwd_done_src)
  );

  // The frame write goes first, then a load read, then a forward read
  assign sram_enable = frame_done | load_read_issue | forward_issue;
  assign sram_address = {1'b0, frame_done ? free_index_q
                      : load_read_issue ? frame_index_q[load_pick_src_q]
                      : frame_index_q[forward_src]};

  ecm_frame_sram u_frame_sram (
    .clk          (clk),
    .chip_enable  (sram_enable),
    .write_enable (frame_done),
    .address      (sram_address),
    .write_data   (frame),
    .read_data    (sram_read_data)
  );

  // Free list

  logic [FRAME_SLOTS-1:0] free_next;
  logic [SLOT_W-1:0] free_index;

  always_comb begin
    free_next = free_q;
    if (enqueue) begin
      free_next[decision_word_q] = 1'b0;
    end
    if (release_valid_q) begin
      free_next[frame_index_q[release_node_q]] = 1'b1;
    end
    if (forward_issue) begin
      free_next[frame_index_q[forward_src]] = 1'b1;
    end
  end

  // Register the lowest free word
  always_comb begin
    logic seen;
    seen = 1'b0;
    free_index = '0;
    for (int word = 0; word < FRAME_SLOTS; word++) begin
      free_index = free_index | ((free_q[word] & ~seen) ? SLOT_W'(word) : '0);
      seen = seen | free_q[word];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= '1;
    end else begin
      free_q <= free_next;
    end
  end

  always_ff @(posedge clk) begin
    free_index_q <= free_index;
  end

  // List updates: one pop, one unlink and one append can meet in a cycle

  logic pop_last;
  logic [PHY_W-1:0] pop_next;
  logic [NUM_PHYS-1:0] nonempty_next;
  logic [PHY_W-1:0] head_next [NUM_PHYS];
  logic [PHY_W-1:0] tail_next [NUM_PHYS];
  logic [PHY_W-1:0] next_next [NUM_PHYS];
  logic append;
  logic [PHY_W-1:0] append_node;

  assign pop_next = next_q[load_src];
  assign pop_last = pop_next == load_src;

  always_comb begin
    append = 1'b0;
    append_node = '0;
    for (int port = 0; port < NUM_PHYS; port++) begin
      logic pop_here;
      logic unlink_here;
      logic enqueue_here;
      logic empty_after;
      logic [PHY_W-1:0] head_after;
      logic [PHY_W-1:0] tail_after;

      pop_here = pop & (load_port == PORT_W'(port));
      unlink_here = unlink & (unlink_port == PORT_W'(port));
      enqueue_here = enqueue & (decision_port_q == PORT_W'(port));
      empty_after = ~nonempty_q[port];
      head_after = head_q[port];
      tail_after = tail_q[port];

      // Take the head off for a load
      if (pop_here) begin
        if (pop_last) begin
          empty_after = 1'b1;
        end else begin
          head_after = pop_next;
        end
      end

      // Unlink a released node; its predecessor may be the popped head
      if (unlink_here) begin
        if (~has_predecessor | (pop_here & predecessor[load_src])) begin
          if (unlink_last) begin
            empty_after = 1'b1;
          end else begin
            head_after = unlink_next;
          end
        end
        if (unlink_last & has_predecessor) begin
          tail_after = predecessor_node;
        end
      end

      // Append an arrival
      if (enqueue_here) begin
        if (empty_after) begin
          head_after = decision_src_q;
        end else begin
          append = 1'b1;
          append_node = tail_after;
        end
        tail_after = decision_src_q;
      end

      nonempty_next[port] = enqueue_here | ~empty_after;
      head_next[port] = head_after;
      tail_next[port] = tail_after;
    end
  end

  always_comb begin
    for (int node = 0; node < NUM_PHYS; node++) begin
      next_next[node] = next_q[node];
      if (unlink & has_predecessor & (predecessor_node == PHY_W'(node))) begin
        next_next[node] = unlink_last ? PHY_W'(node) : unlink_next;
      end
      if (append & (append_node == PHY_W'(node))) begin
        next_next[node] = decision_src_q;
      end
      if (enqueue & (decision_src_q == PHY_W'(node))) begin
        next_next[node] = PHY_W'(node);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      nonempty_q <= '0;
    end else begin
      nonempty_q <= nonempty_next;
    end
  end

  always_ff @(posedge clk) begin
    head_q <= head_next;
    tail_q <= tail_next;
    next_q <= next_next;
  end

  // Per-source flags

  logic [NUM_PHYS-1:0] enqueue_hit;
  logic [NUM_PHYS-1:0] pop_hit;
  logic [NUM_PHYS-1:0] release_hit;
  logic [NUM_PHYS-1:0] reject_hit;
  logic [NUM_PHYS-1:0] issue_hit;
  logic [NUM_PHYS-1:0] live_next;
  logic [NUM_PHYS-1:0] release_drop;

  always_comb begin
    for (int node = 0; node < NUM_PHYS; node++) begin
      enqueue_hit[node] = enqueue & (decision_src_q == PHY_W'(node));
      pop_hit[node] = pop & (load_src == PHY_W'(node));
      release_hit[node] = release_valid_q & (release_node_q == PHY_W'(node));
      reject_hit[node] = recheck_reject & (recheck_src_q == PHY_W'(node));
      issue_hit[node] = forward_issue & (forward_src == PHY_W'(node));
    end
  end

  assign live_next = enqueue_hit | (live_q & ~pop_hit & ~drop_src & ~reject_hit);

  // A drop of a frame already on its way out is not released twice
  assign release_drop = drop_src & owns_q & ~release_q & ~release_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      live_q <= '0;
      linked_q <= '0;
      owns_q <= '0;
      release_q <= '0;
      recheck_q <= '0;
    end else begin
      live_q <= live_next;
      linked_q <= enqueue_hit | (linked_q & ~pop_hit & ~release_hit);
      owns_q <= enqueue_hit | (owns_q & ~release_hit & ~issue_hit);
      release_q <= (release_q & ~release_pick) | reject_hit | forward_cancel | release_drop;
      recheck_q <= cfg_update ? live_next
                 : (recheck_q & ~(recheck_start ? recheck_pick : '0)) | (decision_stale_q ? enqueue_hit : '0);
    end
  end

  // Per-source sideband, written once at the arrival

  for (genvar node = 0; node < NUM_PHYS; node++) begin : g_source
    logic source_clk;

    ecm_clock_gate u_gate (
      .clk         (clk),
      .enable      (enqueue_hit[node]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (source_clk)
    );

    logic [KEY_W-1:0] key_reg;
    logic [PORT_W-1:0] port_reg;
    logic [RATE_W-1:0] rate_reg;
    logic [SLOT_W-1:0] frame_index_reg;

    always_ff @(posedge source_clk) begin
      key_reg <= decision_key_q;
      port_reg <= decision_port_q;
      rate_reg <= decision_rate_q;
      frame_index_reg <= decision_word_q;
    end

    assign key_q[node] = key_reg;
    assign port_q[node] = port_reg;
    assign rate_q[node] = rate_reg;
    assign frame_index_q[node] = frame_index_reg;
    assign source_key[KEY_W*node +: KEY_W] = key_reg;
    assign source_port[PORT_W*node +: PORT_W] = port_reg;
    assign source_rate[RATE_W*node +: RATE_W] = rate_reg;
  end

  // Invariants

  property frame_finds_decision_free;
    @(posedge clk) disable iff (rst !== 1'b0) frame_done |-> ~decision_valid_q;
  endproperty
  assert property (frame_finds_decision_free);

  property load_is_queue_head;
    @(posedge clk) disable iff (rst !== 1'b0)
      pop |-> live_q[load_src] & linked_q[load_src] & (head_q[load_port] == load_src);
  endproperty
  assert property (load_is_queue_head);

  property unlink_misses_popped_head;
    @(posedge clk) disable iff (rst !== 1'b0) (pop & unlink) |-> (release_node_q != load_src);
  endproperty
  assert property (unlink_misses_popped_head);

  property drop_holds_load_and_reject;
    @(posedge clk) disable iff (rst !== 1'b0) (drop_src != '0) |-> ~load_ready & ~qrej_ready;
  endproperty
  assert property (drop_holds_load_and_reject);

  property forward_paced;
    @(posedge clk) disable iff (rst !== 1'b0) (fwd_valid & $past(fwd_valid)) |-> ~$past(fwd_valid, 2);
  endproperty
  assert property (forward_paced);

  for (genvar node = 0; node < NUM_PHYS; node++) begin : g_check
    property grant_owns_frame;
      @(posedge clk) disable iff (rst !== 1'b0) grant_src[node] |-> owns_q[node] & ~linked_q[node];
    endproperty
    assert property (grant_owns_frame);

    property owned_word_not_free;
      @(posedge clk) disable iff (rst !== 1'b0) owns_q[node] |-> ~free_q[frame_index_q[node]];
    endproperty
    assert property (owned_word_not_free);
  end

endmodule
