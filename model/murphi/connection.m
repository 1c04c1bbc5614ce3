-- Connection protocol messages

const
  PHY_COUNT: 3;
  TX_DEPTH: 3;
  RESPONSE_DEPTH: 2;
  -- Only phy 2 changes its link rate. With every phy changing rate the
  -- model ran past five minutes.
  RATE_PHY: 2;
  -- Set to true to bring back the first fix of M2, under which a break
  -- closes a granted phy only once its whole frame has left tx.
  CLOSE_AFTER_WHOLE_FRAME: false;
  -- Set to true for releases 1.0 and 1.1, which have no bad destination
  -- check and accept an OPEN into the source's own wide port.
  LOOPBACK_ACCEPTED: false;
  -- Set to true to keep a reservation when the reserved phy sends a new
  -- OPEN, as before the repair. A new OPEN that ranks above the claimant
  -- then leaves both waiting.
  KEPT_RESERVATION: false;

type
  phy_t: 0..PHY_COUNT-1;
  port_t: 0..1;
  rate_t: 0..1;
  -- Two rank levels with the phy number as the last key miss only the
  -- order 2, 1, 0, the mirror of 1, 2, 0. Three levels ran past five minutes.
  rank_t: 0..1;
  tx_index_t: 0..TX_DEPTH-1;
  tx_count_t: 0..TX_DEPTH;
  response_index_t: 0..RESPONSE_DEPTH-1;
  response_count_t: 0..RESPONSE_DEPTH;

  result_t: enum { ACCEPT, NO_DESTINATION, BAD_RATE, RETRY, BAD_DESTINATION };
  -- The OPEN frame is forwarded as two parts
  kind_t: enum { FRAME_FIRST, FRAME_LAST, DATA, CLOSE };

  -- One dword on tx, with the phy whose rx it came from
  dword_t: record
    kind: kind_t;
    source: phy_t;
  end;

  response_t: record
    result: result_t;
    granted: phy_t;
  end;

  -- Switch view of one phy
  table_entry_t: record
    connected: boolean;
    partner: phy_t;
    pending: boolean;
    port: port_t;
    rate: rate_t;
    rank: rank_t;
    reserved: boolean;
    claimant: phy_t;
    frame_due: boolean;
    frame_started: boolean;
    frame_source: phy_t;
    rx_open: boolean;
    rx_closed: boolean;
    tx_ended: boolean;
    draining: boolean;
  end;

  config_t: record
    link_up: boolean;
    rate: rate_t;
  end;

  -- Link layer of one phy
  link_t: record
    waiting: boolean;
    connected: boolean;
    peer: phy_t;
    partial_frame: boolean;
    data_sent: boolean;
    close_sent: boolean;
    close_seen: boolean;
  end;

  tx_t: record
    count: tx_count_t;
    entry: array [tx_index_t] of dword_t;
  end;

  responses_t: record
    count: response_count_t;
    entry: array [response_index_t] of response_t;
  end;

var
  table: array [phy_t] of table_entry_t;
  config: array [phy_t] of config_t;
  link: array [phy_t] of link_t;
  tx: array [phy_t] of tx_t;
  responses: array [phy_t] of responses_t;
  -- Set once links and rates change no more, so that the deadlock check
  -- cannot lean on a later change
  changes_stopped: boolean;


-- Phy 0 is a narrow port, phys 1 and 2 form wide port 1
function port_of(phy: phy_t): port_t;
begin
  if phy = 0 then
    return 0;
  else
    return 1;
  end;
end;

function ranks_higher(first: phy_t; second: phy_t): boolean;
begin
  if table[first].rank != table[second].rank then
    return table[first].rank > table[second].rank;
  end;
  return first < second;
end;


-- Buffers and response queues

procedure push_dword(phy: phy_t; kind: kind_t; source: phy_t);
begin
  assert tx[phy].count < TX_DEPTH "tx buffer overflow";
  tx[phy].entry[tx[phy].count].kind := kind;
  tx[phy].entry[tx[phy].count].source := source;
  tx[phy].count := tx[phy].count + 1;
end;

procedure pop_dword(phy: phy_t);
begin
  for index: tx_index_t do
    if index + 1 < tx[phy].count then
      tx[phy].entry[index] := tx[phy].entry[index + 1];
    end;
  end;
  tx[phy].count := tx[phy].count - 1;
  undefine tx[phy].entry[tx[phy].count];
end;

procedure empty_tx(phy: phy_t);
begin
  tx[phy].count := 0;
  undefine tx[phy].entry;
end;

procedure respond(phy: phy_t; result: result_t; granted: phy_t);
begin
  assert responses[phy].count < RESPONSE_DEPTH "response overflow";
  responses[phy].entry[responses[phy].count].result := result;
  if result = ACCEPT then
    responses[phy].entry[responses[phy].count].granted := granted;
  end;
  responses[phy].count := responses[phy].count + 1;
end;

procedure pop_response(phy: phy_t);
begin
  if responses[phy].count = 2 then
    responses[phy].entry[0] := responses[phy].entry[1];
  end;
  responses[phy].count := responses[phy].count - 1;
  undefine responses[phy].entry[responses[phy].count];
end;


-- Switch state changes

procedure clear_open(phy: phy_t);
begin
  table[phy].pending := false;
  undefine table[phy].port;
  undefine table[phy].rate;
  undefine table[phy].rank;
  for other: phy_t do
    if table[other].reserved & table[other].claimant = phy then
      table[other].reserved := false;
      undefine table[other].claimant;
    end;
  end;
end;

procedure make_idle(phy: phy_t);
begin
  table[phy].connected := false;
  undefine table[phy].partner;
  table[phy].rx_open := false;
  table[phy].rx_closed := false;
  table[phy].tx_ended := false;
  table[phy].draining := false;
  table[phy].frame_due := false;
  table[phy].frame_started := false;
  undefine table[phy].frame_source;
end;

function arrival_result(source: phy_t; port: port_t; rate: rate_t): result_t;
var
  member: boolean;
  fast: boolean;
begin
  -- Answer a source whose link is down with a retry, so that no OPEN is
  -- granted to a link layer that has been reset
  if !config[source].link_up then
    return RETRY;
  end;
  if !LOOPBACK_ACCEPTED & port_of(source) = port then
    return BAD_DESTINATION;
  end;

  member := false;
  fast := false;
  for phy: phy_t do
    if port_of(phy) = port & phy != source & config[phy].link_up then
      member := true;
      if config[phy].rate >= rate then
        fast := true;
      end;
    end;
  end;
  if !member then
    return NO_DESTINATION;
  elsif !fast then
    return BAD_RATE;
  end;
  return ACCEPT;
end;

procedure recheck();
var
  result: result_t;
begin
  for phy: phy_t do
    if table[phy].pending then
      result := arrival_result(phy, table[phy].port, table[phy].rate);
      if result != ACCEPT then
        clear_open(phy);
        respond(phy, result, 0);
      end;
    end;
  end;
end;

function queued(phy: phy_t; kind: kind_t): boolean;
begin
  return exists index: tx_index_t do
    index < tx[phy].count & tx[phy].entry[index].kind = kind
  end;
end;

-- Return whether the link layer of a granted phy has seen its frame, or part of it
function frame_seen(phy: phy_t): boolean;
begin
  if CLOSE_AFTER_WHOLE_FRAME then
    return !table[phy].frame_due & !queued(phy, FRAME_FIRST) & !queued(phy, FRAME_LAST);
  end;
  return (table[phy].frame_started | !table[phy].frame_due) & !queued(phy, FRAME_FIRST);
end;

procedure break_connection(phy: phy_t);
var
  partner: phy_t;
  seen: boolean;
  ended: boolean;
  closed: boolean;
begin
  if table[phy].connected then
    partner := table[phy].partner;
    seen := frame_seen(partner);
    ended := table[partner].tx_ended;
    closed := table[partner].rx_closed;
    empty_tx(phy);
    empty_tx(partner);
    make_idle(partner);
    make_idle(phy);

    -- Close only a direction that the partner has seen and that is still
    -- open. A frame part still in tx is dropped with the buffer, so the
    -- close follows the last part that the link layer saw. The partner then
    -- drains: its dwords are taken and dropped up to its own close, so that
    -- no new connection meets its link layer early.
    if config[partner].link_up & seen then
      if !ended then
        push_dword(partner, CLOSE, phy);
      end;
      if !ended | !closed then
        table[partner].draining := true;
        table[partner].tx_ended := ended;
        table[partner].rx_closed := closed;
      end;
    end;
  elsif table[phy].draining then
    empty_tx(phy);
    make_idle(phy);
  end;
end;


-- Allocation pass

function takes_part(source: phy_t): boolean;
begin
  return table[source].pending & !table[source].connected & !table[source].draining
         & !table[source].reserved;
end;

function could_use(source: phy_t; phy: phy_t): boolean;
begin
  return port_of(phy) = table[source].port & phy != source & config[phy].link_up
         & config[phy].rate >= table[source].rate & !table[phy].connected
         & !table[phy].draining
         & (!table[phy].reserved | table[phy].claimant = source);
end;

function usable(source: phy_t; phy: phy_t): boolean;
begin
  return could_use(source, phy) & !table[phy].pending;
end;

function pick(mask: array [phy_t] of boolean; high: boolean): phy_t;
var
  found: boolean;
  choice: phy_t;
begin
  found := false;
  for phy: phy_t do
    if mask[phy] & (high | !found) then
      choice := phy;
      found := true;
    end;
  end;
  assert found "pick from an empty set";
  return choice;
end;

procedure connect(source: phy_t; phy: phy_t);
begin
  assert !table[source].connected & !table[phy].connected "grant to a connected phy";
  table[source].connected := true;
  table[source].partner := phy;
  table[phy].connected := true;
  table[phy].partner := source;
  table[phy].rx_open := true;
  table[phy].frame_due := true;
  table[phy].frame_started := false;
  table[phy].frame_source := source;
  if table[phy].reserved then
    table[phy].reserved := false;
    undefine table[phy].claimant;
  end;
  clear_open(source);
  respond(source, ACCEPT, phy);
end;

-- Return whether the pass changes anything; apply it when asked
function allocation_pass(high: boolean; apply: boolean): boolean;
var
  order: array [phy_t] of phy_t;
  rows: 0..PHY_COUNT;
  placed: array [phy_t] of boolean;
  best: phy_t;
  found: boolean;
  part: array [phy_t] of boolean;
  mask: array [phy_t] of array [phy_t] of boolean;
  offered: array [phy_t] of boolean;
  empty: boolean;
  same: boolean;
  wanted: 0..PHY_COUNT;
  given: 0..PHY_COUNT;
  granted: array [phy_t] of boolean;
  grant_phy: array [phy_t] of phy_t;
  taken: array [phy_t] of boolean;
  victims: array [phy_t] of boolean;
  claimant: phy_t;
  claiming: boolean;
  claim_phy: phy_t;
  left: array [phy_t] of boolean;
  any_left: boolean;
  changed: boolean;
begin
  -- Sort the taking-part OPENs by rank
  rows := 0;
  for phy: phy_t do
    placed[phy] := false;
    part[phy] := takes_part(phy);
    granted[phy] := false;
    taken[phy] := false;
  end;
  for position: phy_t do
    found := false;
    for phy: phy_t do
      if part[phy] & !placed[phy] then
        if !found then
          best := phy;
          found := true;
        elsif ranks_higher(phy, best) then
          best := phy;
        end;
      end;
    end;
    if found then
      order[rows] := best;
      placed[best] := true;
      rows := rows + 1;
    end;
  end;

  -- Mask rows per port
  for port: port_t do
    for phy: phy_t do
      offered[phy] := false;
    end;
    for row: phy_t do
      if row < rows then
        if table[order[row]].port = port then
          for phy: phy_t do
            mask[order[row]][phy] := usable(order[row], phy);
            if mask[order[row]][phy] then
              offered[phy] := true;
            end;
          end;
        end;
      end;
    end;
    same := true;
    wanted := 0;
    for phy: phy_t do
      if offered[phy] then
        wanted := wanted + 1;
      end;
    end;
    for row: phy_t do
      if row < rows then
        if table[order[row]].port = port then
          for phy: phy_t do
            if mask[order[row]][phy] != offered[phy] then
              same := false;
            end;
          end;
        end;
      end;
    end;

    -- Grant the k highest rows, or the first with a usable phy
    given := 0;
    for row: phy_t do
      if row < rows then
        if table[order[row]].port = port then
          empty := true;
          for phy: phy_t do
            left[phy] := mask[order[row]][phy] & !taken[phy];
            if left[phy] then
              empty := false;
            end;
          end;
          if !empty & ((same & given < wanted) | (!same & given = 0)) then
            granted[order[row]] := true;
            grant_phy[order[row]] := pick(left, high);
            taken[grant_phy[order[row]]] := true;
            given := given + 1;
          end;
        end;
      end;
    end;
  end;

  -- Pick one claimant for the pass: the highest row with no usable phy and
  -- a victim that ranks below it
  found := false;
  for row: phy_t do
    if row < rows & !found then
      empty := true;
      any_left := false;
      for phy: phy_t do
        if usable(order[row], phy) then
          empty := false;
        end;
        victims[phy] := table[phy].pending & could_use(order[row], phy)
                        & ranks_higher(order[row], phy);
        if victims[phy] then
          any_left := true;
        end;
      end;
      if empty & any_left then
        claimant := order[row];
        found := true;
      end;
    end;
  end;

  -- A granted victim keeps its grant, and the claimant then waits
  claiming := false;
  if found then
    for phy: phy_t do
      left[phy] := victims[phy] & !granted[phy];
      if left[phy] then
        claiming := true;
      end;
    end;
    if claiming then
      claim_phy := pick(left, high);
    end;
  end;

  changed := claiming;
  for phy: phy_t do
    if granted[phy] then
      changed := true;
    end;
  end;
  if !apply then
    return changed;
  end;

  -- Apply grants, then the claim, which ends the claimant's earlier reservation
  for phy: phy_t do
    if granted[phy] then
      connect(phy, grant_phy[phy]);
    end;
  end;
  if claiming then
    clear_open(claim_phy);
    respond(claim_phy, RETRY, 0);
    for phy: phy_t do
      if table[phy].reserved & table[phy].claimant = claimant then
        table[phy].reserved := false;
        undefine table[phy].claimant;
      end;
    end;
    table[claim_phy].reserved := true;
    table[claim_phy].claimant := claimant;
  end;
  return changed;
end;


-- Link layer checks on what arrives

procedure reset_link(phy: phy_t);
begin
  link[phy].connected := false;
  undefine link[phy].peer;
  link[phy].partial_frame := false;
  link[phy].data_sent := false;
  link[phy].close_sent := false;
  link[phy].close_seen := false;
end;

procedure finish_link(phy: phy_t);
begin
  if link[phy].close_seen & link[phy].close_sent then
    reset_link(phy);
  end;
end;

procedure deliver_dword(phy: phy_t);
var
  head: dword_t;
  partner: phy_t;
begin
  head := tx[phy].entry[0];
  pop_dword(phy);
  switch (head.kind)
  case FRAME_FIRST:
    if link[phy].close_seen then
      error "frame part after a close";
    end;
    if link[phy].connected then
      error "frame reached a link layer that is still connected";
    end;
    link[phy].connected := true;
    link[phy].peer := head.source;
    link[phy].partial_frame := true;
  case FRAME_LAST:
    if link[phy].close_seen then
      error "frame part after a close";
    end;
    if !link[phy].partial_frame then
      error "last frame part without a first part";
    end;
    if link[phy].peer != head.source then
      error "frame part from a phy that is not the link layer's peer";
    end;
    link[phy].partial_frame := false;
  case DATA:
    if !link[phy].connected then
      error "data reached a link layer before its frame";
    end;
    if link[phy].partial_frame then
      error "data reached a link layer before its whole frame";
    end;
    if link[phy].peer != head.source then
      error "data from a phy that is not the link layer's peer";
    end;
    if link[phy].close_seen then
      error "data after the close of its direction";
    end;
  case CLOSE:
    if !link[phy].connected then
      error "close reached a link layer without a connection";
    end;
    if link[phy].peer != head.source then
      error "close from a phy that is not the link layer's peer";
    end;
    if link[phy].close_seen then
      error "second close in one direction";
    end;
    link[phy].close_seen := true;

    -- Drop a frame that the close has cut short
    link[phy].partial_frame := false;

    -- End the direction in the switch
    if table[phy].draining then
      table[phy].tx_ended := true;
      if table[phy].rx_closed then
        make_idle(phy);
      end;
    elsif table[phy].connected then
      if table[phy].partner = head.source then
        table[phy].tx_ended := true;
        partner := table[phy].partner;
        if table[partner].tx_ended then
          make_idle(partner);
          make_idle(phy);
        end;
      end;
    end;
  end;
  finish_link(phy);
end;

procedure deliver_response(phy: phy_t);
var
  head: response_t;
begin
  head := responses[phy].entry[0];
  pop_response(phy);
  if !link[phy].waiting then
    error "response reached a link layer without an OPEN";
  end;
  link[phy].waiting := false;
  if head.result = ACCEPT then
    if link[phy].connected then
      error "accept reached a link layer that is already connected";
    end;
    link[phy].connected := true;
    link[phy].peer := head.granted;
  end;
end;

function accept_queued(phy: phy_t): boolean;
begin
  return exists index: response_index_t do
    index < responses[phy].count & responses[phy].entry[index].result = ACCEPT
  end;
end;

function rx_ready(phy: phy_t): boolean;
begin
  if table[phy].draining then
    return !table[phy].rx_closed;
  end;
  return table[phy].connected & table[phy].rx_open & !table[phy].rx_closed
         & tx[table[phy].partner].count < TX_DEPTH;
end;

-- Take a dword from rx; a draining phy drops it
procedure take_dword(phy: phy_t; kind: kind_t);
begin
  if table[phy].draining then
    if kind = CLOSE then
      table[phy].rx_closed := true;
      if table[phy].tx_ended then
        make_idle(phy);
      end;
    end;
  else
    push_dword(table[phy].partner, kind, phy);
    if kind = CLOSE then
      table[phy].rx_closed := true;
    end;
  end;
end;


startstate
begin
  for phy: phy_t do
    make_idle(phy);
    table[phy].pending := false;
    undefine table[phy].port;
    undefine table[phy].rate;
    undefine table[phy].rank;
    table[phy].reserved := false;
    undefine table[phy].claimant;
    config[phy].link_up := true;
    config[phy].rate := 1;
    link[phy].waiting := false;
    reset_link(phy);
    empty_tx(phy);
    responses[phy].count := 0;
    undefine responses[phy].entry;
  end;
  changes_stopped := false;
end;


-- OPEN from a link layer
ruleset source: phy_t; port: port_t; rate: rate_t; rank: rank_t do
  rule "send OPEN"
    config[source].link_up & !link[source].waiting & !link[source].connected
    & responses[source].count < RESPONSE_DEPTH
  ==>
  var
    result: result_t;
  begin
    link[source].waiting := true;
    if table[source].pending then
      respond(source, RETRY, 0);
    else
      result := arrival_result(source, port, rate);
      if result = ACCEPT then
        table[source].pending := true;
        table[source].port := port;
        table[source].rate := rate;
        table[source].rank := rank;

        -- End a reservation of the source, so that it meets its claimant by rank
        if !KEPT_RESERVATION then
          table[source].reserved := false;
          undefine table[source].claimant;
        end;
      else
        respond(source, result, 0);
      end;
    end;
  end;
end;

-- Pass, with either choice of phy where the rules leave it free
ruleset high: boolean do
  rule "allocation pass"
    allocation_pass(high, false)
  ==>
  var
    changed: boolean;
  begin
    changed := allocation_pass(high, true);
  end;
end;

ruleset phy: phy_t do
  rule "forward first frame part"
    table[phy].frame_due & !table[phy].frame_started & tx[phy].count < TX_DEPTH
  ==>
  begin
    push_dword(phy, FRAME_FIRST, table[phy].frame_source);
    table[phy].frame_started := true;
  end;

  rule "forward last frame part"
    table[phy].frame_due & table[phy].frame_started & tx[phy].count < TX_DEPTH
  ==>
  begin
    push_dword(phy, FRAME_LAST, table[phy].frame_source);
    table[table[phy].frame_source].rx_open := true;
    table[phy].frame_due := false;
    undefine table[phy].frame_source;
  end;

  -- Send one data dword a direction at most. A link layer answers only
  -- once it holds the whole frame.
  rule "send data"
    link[phy].connected & !link[phy].partial_frame & !link[phy].close_sent
    & !link[phy].data_sent & rx_ready(phy)
  ==>
  begin
    take_dword(phy, DATA);
    link[phy].data_sent := true;
  end;

  rule "send close"
    link[phy].connected & !link[phy].partial_frame & !link[phy].close_sent & rx_ready(phy)
  ==>
  begin
    take_dword(phy, CLOSE);
    link[phy].close_sent := true;
    finish_link(phy);
  end;

  -- Hold tx until the accept for this phy has left the response bus, so
  -- that no dword of the connection overtakes it
  rule "deliver tx dword"
    config[phy].link_up & tx[phy].count > 0 & !accept_queued(phy)
  ==>
  begin
    deliver_dword(phy);
  end;

  -- Drop responses for a phy whose link is down
  rule "deliver response"
    responses[phy].count > 0
  ==>
  begin
    if config[phy].link_up then
      deliver_response(phy);
    else
      pop_response(phy);
    end;
  end;

  rule "link down"
    config[phy].link_up & !changes_stopped
  ==>
  begin
    config[phy].link_up := false;
    break_connection(phy);
    link[phy].waiting := false;
    reset_link(phy);
    recheck();
  end;

  -- A link reset outlasts the responses still queued for its phy
  rule "link up"
    !config[phy].link_up & responses[phy].count = 0 & !changes_stopped
  ==>
  begin
    config[phy].link_up := true;
    recheck();
  end;

  rule "change rate"
    phy = RATE_PHY & !changes_stopped
  ==>
  begin
    config[phy].rate := 1 - config[phy].rate;
    recheck();
  end;
end;


-- Keep a link up, because with every link down and nothing left to change
-- no rule could fire
rule "links and rates stop changing"
  !changes_stopped & exists phy: phy_t do config[phy].link_up end
==>
begin
  changes_stopped := true;
end;


-- A reserved phy can send an OPEN that ranks above its claimant's
cover "reserved phy free to send a higher-ranked OPEN"
  exists phy: phy_t do
    table[phy].reserved & config[phy].link_up & !link[phy].waiting & !link[phy].connected
    & responses[phy].count = 0
    & (table[table[phy].claimant].rank = 0 | phy < table[phy].claimant)
  end;


-- Ownership
invariant "partners point at each other"
  forall phy: phy_t do
    table[phy].connected -> (table[table[phy].partner].connected
                             & table[table[phy].partner].partner = phy
                             & table[phy].partner != phy)
  end;

-- A link layer can still hold a broken connection while its phy drains
invariant "link layers agree with the table"
  forall phy: phy_t do
    (table[phy].connected & link[phy].connected) -> link[phy].peer = table[phy].partner
  end;

invariant "no phy has two partners"
  forall first: phy_t do forall second: phy_t do
    (first != second & table[first].connected & table[second].connected
     & link[first].connected & link[second].connected)
      -> link[first].peer != link[second].peer
  end end;

invariant "no connection inside one port"
  forall phy: phy_t do
    (!LOOPBACK_ACCEPTED & table[phy].connected) -> port_of(table[phy].partner) != port_of(phy)
  end;

invariant "reservations belong to pending OPENs"
  forall phy: phy_t do
    table[phy].reserved -> table[table[phy].claimant].pending
  end;

-- A partial frame must be closed before the switch lets its phy go
invariant "no partial frame outlives its connection"
  forall phy: phy_t do
    link[phy].partial_frame -> (table[phy].connected | table[phy].draining)
  end;

-- Deadlock
liveness "every state can drain to idle"
  forall phy: phy_t do
    !table[phy].pending & !table[phy].connected & !link[phy].waiting
    & !link[phy].connected & tx[phy].count = 0 & responses[phy].count = 0
  end;
