// Rate matcher

module ecm_rate_matcher
  import ecm_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               slot,
  input  logic               wr_valid,
  input  logic [FLIT_W-1:0]  wr_flit,
  output logic               credit,
  input  logic               tx_open,
  input  logic               flush,
  input  logic               hold,
  input  logic               send_close,
  input  logic               close_if_shown,
  input  logic               accept_wait,
  output logic               close_sent,
  output logic               frame_shown,
  output logic               tx_valid,
  output logic [DWORD_W-1:0] tx_data,
  output logic [TAG_W-1:0]   tx_tag,
  input  logic               tx_ready,
  output logic               mem_write_enable,
  output logic [5:0]         mem_write_address,
  output logic [63:0]        mem_write_data,
  output logic [63:0]        mem_write_mask,
  output logic               mem_read_enable,
  output logic [5:0]         mem_read_address,
  input  logic [63:0]        mem_read_data
);

  // Ring pointers count 2-bit steps, because every dword starts on an even
  // bit (34 bits a dword). The ring ends 48 bits into word 63, on a dword
  // boundary, so the last 16 bits of that word are never used.
  localparam int DWORD_STEPS = FLIT_W / 2;
  localparam int WORD_STEPS = 32;
  localparam int RING_STEPS = BUFFER_DWORDS * DWORD_STEPS;
  localparam int LAST_WORD_STEPS = RING_STEPS - 63 * WORD_STEPS;

  // Three dwords can be in flight past the credit flag: at most three
  // transfers fit in the four receive cycles that the flag and the crossbar
  // pipeline hide.
  localparam int SKID_DWORDS = 3;
  localparam int CREDIT_LIMIT = BUFFER_DWORDS - SKID_DWORDS;

  logic                gated_clk;
  logic                activity;

  logic [10:0]         in_ptr;
  logic [10:0]         wr_ptr;
  logic [10:0]         fetch_ptr;
  logic [10:0]         rd_ptr;
  logic [63:0]         stage_word [2];
  logic [6:0]          fill;
  logic                credit_q;

  logic [63:0]         read_word [3];
  logic [1:0]          read_count;
  logic [6:0]          read_steps;
  logic                land_valid;
  logic                land_append;
  logic [5:0]          land_steps;

  logic                tx_valid_q;
  logic [FLIT_W-1:0]   tx_flit_q;
  logic                close_pending;
  logic                tx_open_q;
  logic                tx_closed;
  logic                release_q;
  logic                close_sent_q;

  function automatic logic [10:0] next_dword(input logic [10:0] pointer);
    return (pointer == 11'(RING_STEPS - DWORD_STEPS)) ? 11'd0 : pointer + 11'(DWORD_STEPS);
  endfunction

  // Gate the clock while the phy is quiet
  assign activity = tx_open | tx_open_q | tx_valid_q | close_sent_q | release_q | wr_valid | flush |
                    (fill != 7'd0);

  ecm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (activity),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Place an incoming dword in the staging words
  logic        accept;
  logic [5:0]  in_word;
  logic [4:0]  in_offset;
  logic [95:0] placed;
  logic [63:0] current_load;
  logic [31:0] spill_load;

  assign accept = wr_valid & ~flush;
  assign in_word = in_ptr[10:5];
  assign in_offset = in_ptr[4:0];
  assign placed = {62'd0, wr_flit} << {in_offset, 1'b0};
  assign current_load = {64{1'b1}} << {in_offset, 1'b0};
  assign spill_load = (in_offset > 5'd15) ? ~({32{1'b1}} << {in_offset - 5'd15, 1'b0}) : 32'd0;

  for (genvar i = 0; i < 2; i++) begin : g_stage
    logic        current;
    logic [63:0] load;
    logic [63:0] data;

    assign current = in_word[0] == 1'(i);
    assign load = current ? current_load : {32'd0, spill_load};
    assign data = current ? placed[63:0] : {32'd0, placed[95:64]};

    always_ff @(posedge gated_clk)
      for (int b = 0; b < 64; b++)
        if (accept && load[b])
          stage_word[i][b] <= data[b];
  end

  always_ff @(posedge gated_clk)
    if (rst || flush)
      in_ptr <= '0;
    else if (wr_valid)
      in_ptr <= next_dword(in_ptr);

  // Write the staged bits up to the next word boundary
  logic [5:0]  wr_word;
  logic        in_same_word;
  logic [63:0] staged_end;
  logic [10:0] wr_next;

  assign wr_word = wr_ptr[10:5];
  assign in_same_word = in_word == wr_word;
  assign staged_end = in_same_word ? ~({64{1'b1}} << {in_offset, 1'b0}) : {64{1'b1}};

  assign mem_write_enable = slot & (in_ptr != wr_ptr);
  assign mem_write_address = wr_word;
  assign mem_write_data = stage_word[wr_word[0]];
  assign mem_write_mask = ({64{1'b1}} << {wr_ptr[4:0], 1'b0}) & staged_end;
  assign wr_next = in_same_word ? in_ptr : {wr_word + 6'd1, 5'd0};

  always_ff @(posedge gated_clk)
    if (rst || flush)
      wr_ptr <= '0;
    else if (mem_write_enable)
      wr_ptr <= wr_next;

  // Fetch written bits into the read buffer. A partly written word is
  // fetched again once more of it is written, so that a dword never waits
  // for the rest of its word.
  logic [5:0] fetch_word;
  logic       fetch_same_word;
  logic       fetch_partial;
  logic [5:0] fetch_word_steps;
  logic [5:0] fetch_steps;

  assign fetch_word = fetch_ptr[10:5];
  assign fetch_same_word = fetch_word == wr_word;
  assign fetch_partial = fetch_ptr[4:0] != 5'd0;
  assign fetch_word_steps = (fetch_word == 6'd63) ? 6'(LAST_WORD_STEPS) : 6'(WORD_STEPS);
  assign fetch_steps = fetch_same_word ? 6'(wr_ptr[4:0] - fetch_ptr[4:0]) : fetch_word_steps - 6'(fetch_ptr[4:0]);

  assign mem_read_enable = slot & (fetch_ptr != wr_ptr) & (fetch_partial | (read_count != 2'd3));
  assign mem_read_address = fetch_word;

  always_ff @(posedge gated_clk)
    if (rst || flush)
      fetch_ptr <= '0;
    else if (mem_read_enable)
      fetch_ptr <= fetch_same_word ? wr_ptr : {fetch_word + 6'd1, 5'd0};

  // Track the word in flight from the macro
  always_ff @(posedge gated_clk)
    if (rst || flush)
      land_valid <= 1'b0;
    else
      land_valid <= mem_read_enable;

  always_ff @(posedge gated_clk) begin
    land_append <= ~fetch_partial;
    land_steps <= fetch_steps;
  end

  // Unpack the head dword
  logic              tx_free;
  logic              head_ready;
  logic [FLIT_W-1:0] head_flit;
  logic              take;
  logic [10:0]       rd_next;
  logic              drop;
  logic [1:0]        land_index;

  // The link layer may take nothing while the accept of its own OPEN waits
  logic tx_taken;

  assign tx_taken = tx_ready & ~accept_wait;
  assign tx_free = ~tx_valid_q | tx_taken;
  assign head_ready = read_steps >= 7'(DWORD_STEPS);
  assign head_flit = FLIT_W'({read_word[1], read_word[0]} >> {rd_ptr[4:0], 1'b0});
  assign take = tx_free & head_ready & ~flush;
  assign rd_next = next_dword(rd_ptr);
  assign drop = take & (rd_next[10:5] != rd_ptr[10:5]);
  assign land_index = read_count - 2'd1 + {1'b0, land_append} - {1'b0, drop};

  // Shift out a finished word and land the fetched one behind the others
  always_ff @(posedge gated_clk) begin
    if (drop) begin
      read_word[0] <= read_word[1];
      read_word[1] <= read_word[2];
    end
    if (land_valid)
      read_word[land_index] <= mem_read_data;
  end

  always_ff @(posedge gated_clk)
    if (rst || flush) begin
      read_count <= '0;
      read_steps <= '0;
      rd_ptr <= '0;
    end else begin
      read_count <= read_count - {1'b0, drop} + {1'b0, land_valid & land_append};
      read_steps <= read_steps + (land_valid ? {1'b0, land_steps} : 7'd0) - (take ? 7'(DWORD_STEPS) : 7'd0);
      if (take)
        rd_ptr <= rd_next;
    end

  // Count buffered dwords for the credit
  logic [6:0] fill_next;

  assign fill_next = fill + {6'd0, accept} - {6'd0, take};

  always_ff @(posedge gated_clk)
    if (rst || flush) begin
      fill <= '0;
      credit_q <= 1'b1;
    end else begin
      fill <= fill_next;
      credit_q <= fill_next <= 7'(CREDIT_LIMIT);
    end

  assign credit = credit_q;

  // Load the transmit register
  logic new_connection;
  logic tx_holds_close;
  logic make_close;
  logic insert_idle;
  logic load_close;

  logic frame_loaded;
  logic shown;
  logic close_owed;

  assign new_connection = tx_open & ~tx_open_q;
  assign tx_holds_close = tx_valid_q & (tx_flit_q[FLIT_W-1:DWORD_W] == TAG_CLOSE);

  // A granted phy is closed at a break only once a dword of its frame has
  // shown on tx. A new break drops a close that is still pending, because a
  // phy whose own port changed gets none.
  assign close_owed = send_close | (close_if_shown & shown);
  assign make_close = (close_pending & ~flush) | (close_owed & ~tx_closed);
  assign insert_idle = tx_open & (new_connection | ~tx_closed) & ~flush;

  // A flush drops the transmit register unless the phy holds it for its
  // link layer, which is still up and has not yet taken the dword
  always_ff @(posedge gated_clk)
    if (rst || (flush && !hold))
      tx_valid_q <= 1'b0;
    else if (tx_free)
      tx_valid_q <= take | make_close | insert_idle;

  always_ff @(posedge gated_clk)
    if (tx_free)
      tx_flit_q <= take ? head_flit : make_close ? {TAG_CLOSE, 32'd0} : {TAG_IDLE, 32'd0};

  // Hold a close until the transmit register is free
  always_ff @(posedge gated_clk)
    if (rst || (flush && !hold))
      close_pending <= 1'b0;
    else
      close_pending <= make_close & ~tx_free;

  // Remember the connection's close until the next connection, so that a
  // break after the close has gone out sends no second one
  assign load_close = tx_free & (take ? (head_flit[FLIT_W-1:DWORD_W] == TAG_CLOSE) : make_close);

  always_ff @(posedge gated_clk)
    tx_open_q <= tx_open;

  always_ff @(posedge gated_clk)
    if (rst || new_connection)
      tx_closed <= 1'b0;
    else if (load_close)
      tx_closed <= 1'b1;

  // Note a data dword loaded in this connection. The flag of the previous
  // connection is cleared only in the cycle after tx_open rises, so mask it
  // until then.
  always_ff @(posedge gated_clk)
    if (rst || new_connection)
      frame_loaded <= 1'b0;
    else if (take && head_flit[FLIT_W-1:DWORD_W] == TAG_DATA)
      frame_loaded <= 1'b1;

  assign shown = frame_loaded & tx_open_q;

  // Report the end of a held transmit register that gets no close as if a
  // close had left, once its last dword has been taken. The allocator sees
  // an end only in the cycle after it, so a break can still be held while a
  // loaded close, a pending release or a report already ends the direction:
  // each of those gives the one report, and a second would be spurious.
  always_ff @(posedge gated_clk)
    if (rst)
      release_q <= 1'b0;
    else if (release_q)
      release_q <= ~tx_free;
    else
      release_q <= flush & hold & ~close_owed & ~tx_closed & ~close_sent_q;

  always_ff @(posedge gated_clk)
    if (rst)
      close_sent_q <= 1'b0;
    else
      close_sent_q <= (tx_holds_close & tx_taken) | (release_q & tx_free);

  assign close_sent = close_sent_q;
  assign frame_shown = shown;
  assign tx_valid = tx_valid_q & ~accept_wait;
  assign tx_tag = tx_flit_q[FLIT_W-1:DWORD_W];
  assign tx_data = tx_flit_q[DWORD_W-1:0];

  // Invariants
  logic [10:0] written_ptr;
  logic [10:0] staged_steps;

  assign written_ptr = mem_write_enable ? wr_next : wr_ptr;
  assign staged_steps = (in_ptr >= written_ptr) ? in_ptr - written_ptr : in_ptr + 11'(RING_STEPS) - written_ptr;

  staging_room: assert property (@(posedge gated_clk) disable iff (rst !== 1'b0)
    accept |-> staged_steps + 11'(DWORD_STEPS) <= 11'(2 * WORD_STEPS));
  fill_bound: assert property (@(posedge gated_clk) disable iff (rst !== 1'b0)
    fill <= 7'(BUFFER_DWORDS));
  read_buffer_bound: assert property (@(posedge gated_clk) disable iff (rst !== 1'b0)
    land_valid |-> land_index != 2'd3);

endmodule
