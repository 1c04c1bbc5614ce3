-- Allocation pipeline, cycle by cycle

const
  PHY_COUNT: 3;
  -- The window has a slot for every phy
  SLOT_COUNT: PHY_COUNT;
  -- Each switch set to true brings back a fault: LATE_WRITE writes a pass
  -- at the next pass's read edge (DR-6), PENDING_WITH_RESPONSE clears
  -- pending bits with the response word, QUEUED_VICTIM lets a claim take a
  -- phy whose OPEN is not yet in the window, and KEPT_RESERVATION keeps a
  -- reservation when the reserved phy sends a new OPEN.
  LATE_WRITE: false;
  PENDING_WITH_RESPONSE: false;
  QUEUED_VICTIM: false;
  KEPT_RESERVATION: false;
  -- Set to true for releases 1.0 and 1.1, which have no bad destination
  -- check and accept an OPEN into the source's own wide port.
  LOOPBACK_ACCEPTED: false;

type
  phy_t: 0..PHY_COUNT-1;
  port_t: 0..1;
  rank_t: 0..1;
  slot_t: 0..SLOT_COUNT-1;
  phase_t: 0..1;
  queue_index_t: 0..PHY_COUNT-1;
  queue_count_t: 0..PHY_COUNT;

  answer_t: enum { NONE, ACCEPTED, RETRIED };

  open_t: record
    valid: boolean;
    source: phy_t;
    port: port_t;
    rank: rank_t;
  end;

  table_entry_t: record
    connected: boolean;
    partner: phy_t;
    reserved: boolean;
    claimant: phy_t;
    pending: boolean;
    draining: boolean;
    frame_due: boolean;
    frame_source: phy_t;
    rx_open: boolean;
  end;

  -- Registered result of one slot row
  row_result_t: record
    granted: boolean;
    phy: phy_t;
    source: phy_t;
    claimed: boolean;
    victim: phy_t;
  end;

  arrival_t: record
    valid: boolean;
    source: phy_t;
    port: port_t;
    rank: rank_t;
  end;

  config_request_t: record
    valid: boolean;
    phy: phy_t;
  end;

  -- Per-port queue of the frames that wait for a slot
  port_queue_t: record
    count: queue_count_t;
    entry: array [queue_index_t] of open_t;
  end;

var
  phase: phase_t;
  table: array [phy_t] of table_entry_t;
  link_up: array [phy_t] of boolean;
  slots: array [slot_t] of open_t;
  ahead: array [slot_t] of array [slot_t] of boolean;
  queues: array [port_t] of port_queue_t;
  load_pointer: port_t;
  pass_active: boolean;
  pass_row: array [slot_t] of row_result_t;
  answer_due: array [phy_t] of answer_t;
  outstanding: array [phy_t] of boolean;
  arrival: arrival_t;
  config_request: config_request_t;
  -- Set once the APB side writes no more, so that the deadlock check
  -- cannot lean on a later write
  writes_stopped: boolean;


function port_of(phy: phy_t): port_t;
begin
  if phy = 0 then
    return 0;
  else
    return 1;
  end;
end;

function ranks_higher(first: open_t; second: open_t): boolean;
begin
  if first.rank != second.rank then
    return first.rank > second.rank;
  end;
  return first.source < second.source;
end;

function has_destination(source: phy_t; port: port_t): boolean;
begin
  return exists phy: phy_t do
    port_of(phy) = port & phy != source & link_up[phy]
  end;
end;

-- Arrival checks after the pending source, in their order
function passes_checks(source: phy_t; port: port_t): boolean;
begin
  return link_up[source] & (LOOPBACK_ACCEPTED | port_of(source) != port)
         & has_destination(source, port);
end;

procedure clear_slot(slot: slot_t);
begin
  slots[slot].valid := false;
  undefine slots[slot].source;
  undefine slots[slot].port;
  undefine slots[slot].rank;
  for other: slot_t do
    undefine ahead[slot][other];
    undefine ahead[other][slot];
  end;
end;

procedure empty_queue(port: port_t);
begin
  queues[port].count := 0;
  undefine queues[port].entry;
end;

function queued(source: phy_t): boolean;
begin
  return exists port: port_t do exists index: queue_index_t do
    index < queues[port].count & queues[port].entry[index].source = source
  end end;
end;

procedure push_queue(entry: open_t);
begin
  assert queues[entry.port].count < PHY_COUNT "queue overflow";
  queues[entry.port].entry[queues[entry.port].count] := entry;
  queues[entry.port].count := queues[entry.port].count + 1;
end;

procedure remove_queued(source: phy_t);
var
  found: boolean;
begin
  for port: port_t do
    found := false;
    for index: queue_index_t do
      if index < queues[port].count then
        if queues[port].entry[index].source = source then
          found := true;
        end;
        if found & index + 1 < queues[port].count then
          queues[port].entry[index] := queues[port].entry[index + 1];
        end;
      end;
    end;
    if found then
      queues[port].count := queues[port].count - 1;
      undefine queues[port].entry[queues[port].count];
    end;
  end;
end;

function queued_port(source: phy_t): port_t;
var
  choice: port_t;
begin
  for port: port_t do
    for index: queue_index_t do
      if index < queues[port].count then
        if queues[port].entry[index].source = source then
          choice := port;
        end;
      end;
    end;
  end;
  return choice;
end;

function any_queued(): boolean;
begin
  return exists port: port_t do queues[port].count > 0 end;
end;

procedure clear_row(slot: slot_t);
begin
  pass_row[slot].granted := false;
  pass_row[slot].claimed := false;
  undefine pass_row[slot].phy;
  undefine pass_row[slot].source;
  undefine pass_row[slot].victim;
end;

procedure release_reservations(claimant: phy_t);
begin
  for phy: phy_t do
    if table[phy].reserved & table[phy].claimant = claimant then
      table[phy].reserved := false;
      undefine table[phy].claimant;
    end;
  end;
end;

-- Answer an OPEN at once, outside a pass
procedure respond(source: phy_t);
begin
  if !outstanding[source] then
    error "second response for one OPEN";
  end;
  outstanding[source] := false;
  table[source].pending := false;
  release_reservations(source);
end;

procedure make_idle(phy: phy_t);
begin
  table[phy].connected := false;
  undefine table[phy].partner;
  table[phy].draining := false;
  table[phy].frame_due := false;
  undefine table[phy].frame_source;
  table[phy].rx_open := false;
end;

-- Load a slot and its precedence bits
procedure load_slot(slot: slot_t; entry: open_t);
begin
  slots[slot] := entry;
  slots[slot].valid := true;
  for other: slot_t do
    if other != slot & slots[other].valid then
      ahead[slot][other] := ranks_higher(entry, slots[other]);
      ahead[other][slot] := !ahead[slot][other];
    end;
  end;
end;

function free_slot_exists(): boolean;
begin
  return exists slot: slot_t do !slots[slot].valid end;
end;

function first_free_slot(): slot_t;
var
  choice: slot_t;
  found: boolean;
begin
  found := false;
  for slot: slot_t do
    if !slots[slot].valid & !found then
      choice := slot;
      found := true;
    end;
  end;
  return choice;
end;


-- Pass: read the tables and register the result

function slot_of(source: phy_t): slot_t;
var
  choice: slot_t;
begin
  for slot: slot_t do
    if slots[slot].valid then
      if slots[slot].source = source then
        choice := slot;
      end;
    end;
  end;
  return choice;
end;

function in_window(source: phy_t): boolean;
begin
  return exists slot: slot_t do slots[slot].valid & slots[slot].source = source end;
end;

function row_higher(first: slot_t; second: slot_t): boolean;
begin
  return ahead[first][second];
end;

function takes_part(slot: slot_t): boolean;
var
  source: phy_t;
begin
  if !slots[slot].valid then
    return false;
  end;
  source := slots[slot].source;
  return !table[source].connected & !table[source].draining & !table[source].reserved;
end;

function could_use(slot: slot_t; phy: phy_t): boolean;
var
  source: phy_t;
begin
  source := slots[slot].source;
  return port_of(phy) = slots[slot].port & phy != source & link_up[phy]
         & !table[phy].connected & !table[phy].draining
         & (!table[phy].reserved | table[phy].claimant = source);
end;

function usable(slot: slot_t; phy: phy_t): boolean;
begin
  return could_use(slot, phy) & !table[phy].pending;
end;

-- A victim must be ranked in the window, below the claimant
function victim_below(slot: slot_t; phy: phy_t): boolean;
begin
  if !in_window(phy) then
    return QUEUED_VICTIM;
  end;
  return row_higher(slot, slot_of(phy));
end;

-- Compare a claimant with its victim's OPEN wherever that OPEN is
function victim_ranks_higher(slot: slot_t; phy: phy_t): boolean;
var
  entry: open_t;
begin
  if in_window(phy) then
    return row_higher(slot_of(phy), slot);
  end;
  for port: port_t do
    for index: queue_index_t do
      if index < queues[port].count then
        if queues[port].entry[index].source = phy then
          entry := queues[port].entry[index];
        end;
      end;
    end;
  end;
  return ranks_higher(entry, slots[slot]);
end;

function count_usable(slot: slot_t): 0..PHY_COUNT;
var
  count: 0..PHY_COUNT;
begin
  count := 0;
  for phy: phy_t do
    if usable(slot, phy) then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure read_pass(high: boolean);
var
  part: array [slot_t] of boolean;
  same: boolean;
  wanted: 0..PHY_COUNT;
  given: 0..PHY_COUNT;
  taken: array [phy_t] of boolean;
  granted_source: array [phy_t] of boolean;
  found: boolean;
  choice: phy_t;
  order: array [slot_t] of slot_t;
  placed: array [slot_t] of boolean;
  best: slot_t;
  rows: 0..SLOT_COUNT;
begin
  for slot: slot_t do
    clear_row(slot);
    part[slot] := takes_part(slot);
    placed[slot] := false;
  end;
  for phy: phy_t do
    taken[phy] := false;
    granted_source[phy] := false;
  end;

  -- Order the taking-part rows by the precedence matrix
  rows := 0;
  for position: slot_t do
    found := false;
    for slot: slot_t do
      if part[slot] & !placed[slot] then
        if !found then
          best := slot;
          found := true;
        elsif row_higher(slot, best) then
          best := slot;
        end;
      end;
    end;
    if found then
      order[rows] := best;
      placed[best] := true;
      rows := rows + 1;
    end;
  end;

  -- Grant per port: the k highest rows, or the first with a usable phy
  for port: port_t do
    same := true;
    wanted := 0;
    for phy: phy_t do
      found := false;
      for row: slot_t do
        if row < rows then
          if slots[order[row]].port = port then
            if usable(order[row], phy) then
              found := true;
            end;
          end;
        end;
      end;
      if found then
        wanted := wanted + 1;
        for row: slot_t do
          if row < rows then
            if slots[order[row]].port = port & !usable(order[row], phy) then
              same := false;
            end;
          end;
        end;
      end;
    end;
    given := 0;
    for row: slot_t do
      if row < rows then
        if slots[order[row]].port = port
           & ((same & given < wanted) | (!same & given = 0)) then
          found := false;
          for phy: phy_t do
            if usable(order[row], phy) & !taken[phy] & (high | !found) then
              choice := phy;
              found := true;
            end;
          end;
          if found then
            pass_row[order[row]].granted := true;
            pass_row[order[row]].phy := choice;
            pass_row[order[row]].source := slots[order[row]].source;
            taken[choice] := true;
            granted_source[slots[order[row]].source] := true;
            given := given + 1;
          end;
        end;
      end;
    end;
  end;

  -- Pick one claimant for the pass: the highest row with no usable phy
  -- and a victim. When every victim is granted now, nobody claims.
  found := false;
  for row: slot_t do
    if row < rows & !found then
      if count_usable(order[row]) = 0
         & exists phy: phy_t do
             table[phy].pending & could_use(order[row], phy) & victim_below(order[row], phy)
           end then
        found := true;
        best := order[row];
      end;
    end;
  end;
  if found then
    found := false;
    for phy: phy_t do
      if table[phy].pending & could_use(best, phy) & victim_below(best, phy)
         & !granted_source[phy] & (high | !found) then
        choice := phy;
        found := true;
      end;
    end;
    if found then
      if victim_ranks_higher(best, choice) then
        error "claim took an OPEN that ranks above its claimant";
      end;
      pass_row[best].claimed := true;
      pass_row[best].victim := choice;
      pass_row[best].source := slots[best].source;
    end;
  end;
end;


-- Pass: write the tables from the registered result

procedure write_pass(pass_row: array [slot_t] of row_result_t);
var
  source: phy_t;
  phy: phy_t;
  victim: phy_t;
begin
  for slot: slot_t do
    if pass_row[slot].granted then
      source := pass_row[slot].source;
      phy := pass_row[slot].phy;
      if !slots[slot].valid then
        error "pass granted a slot that is no longer valid";
      end;
      if slots[slot].source != source then
        error "pass granted a slot that now holds another OPEN";
      end;
      if table[source].connected | table[phy].connected then
        error "pass granted from a stale phy state";
      end;
      table[source].connected := true;
      table[source].partner := phy;
      table[phy].connected := true;
      table[phy].partner := source;
      table[phy].rx_open := true;
      table[phy].frame_due := true;
      table[phy].frame_source := source;
      release_reservations(source);
      clear_slot(slot);
      answer_due[source] := ACCEPTED;
    end;
  end;
  for slot: slot_t do
    if pass_row[slot].claimed then
      -- Remove the victim by source phy, because the loader can move it
      victim := pass_row[slot].victim;
      if in_window(victim) then
        clear_slot(slot_of(victim));
      end;
      remove_queued(victim);
      release_reservations(victim);
      release_reservations(pass_row[slot].source);
      table[victim].reserved := true;
      table[victim].claimant := pass_row[slot].source;
      answer_due[victim] := RETRIED;
    end;
  end;
  if !PENDING_WITH_RESPONSE then
    for phy: phy_t do
      if answer_due[phy] != NONE then
        table[phy].pending := false;
      end;
    end;
  end;
end;

procedure queue_answers();
begin
  for phy: phy_t do
    if answer_due[phy] != NONE then
      if !outstanding[phy] then
        error "second response for one OPEN";
      end;
      outstanding[phy] := false;
      if PENDING_WITH_RESPONSE then
        table[phy].pending := false;
      end;
      answer_due[phy] := NONE;
    end;
  end;
end;


-- Configuration update between passes

procedure recheck();
begin
  for slot: slot_t do
    if slots[slot].valid then
      if !passes_checks(slots[slot].source, slots[slot].port) then
        respond(slots[slot].source);
        clear_slot(slot);
      end;
    end;
  end;
  for phy: phy_t do
    if queued(phy) then
      if !passes_checks(phy, queued_port(phy)) then
        respond(phy);
        remove_queued(phy);
      end;
    end;
  end;
end;

procedure apply_config(phy: phy_t);
var
  partner: phy_t;
  forwarded: boolean;
begin
  link_up[phy] := !link_up[phy];
  if !link_up[phy] then
    if table[phy].connected then
      partner := table[phy].partner;
      forwarded := !table[partner].frame_due;
      make_idle(partner);

      -- Drain a partner whose link layer can have seen the connection. A
      -- granted phy whose frame was never forwarded has shown nothing on tx.
      if link_up[partner] & forwarded then
        table[partner].draining := true;
      end;
    end;
    make_idle(phy);
  end;
  recheck();
end;


-- Store a checked frame until the window loads it. A new OPEN of a
-- reserved phy ends the reservation, so that it meets its claimant by rank.
procedure store_arrival();
var
  entry: open_t;
begin
  table[arrival.source].pending := true;
  if !KEPT_RESERVATION then
    table[arrival.source].reserved := false;
    undefine table[arrival.source].claimant;
  end;
  entry.valid := true;
  entry.source := arrival.source;
  entry.port := arrival.port;
  entry.rank := arrival.rank;
  push_queue(entry);
end;

procedure clear_arrival();
begin
  arrival.valid := false;
  undefine arrival.source;
  undefine arrival.port;
  undefine arrival.rank;
end;


startstate
begin
  phase := 0;
  for phy: phy_t do
    make_idle(phy);
    table[phy].reserved := false;
    undefine table[phy].claimant;
    table[phy].pending := false;
    link_up[phy] := true;
    answer_due[phy] := NONE;
    outstanding[phy] := false;
  end;
  for slot: slot_t do
    clear_slot(slot);
    clear_row(slot);
  end;
  for port: port_t do
    empty_queue(port);
  end;
  load_pointer := 0;
  pass_active := false;
  arrival.valid := false;
  undefine arrival.source;
  undefine arrival.port;
  undefine arrival.rank;
  config_request.valid := false;
  undefine config_request.phy;
  writes_stopped := false;
end;


-- One clock edge: every decision reads the state before the edge
ruleset high: boolean do
  rule "clock edge"
    true
  ==>
  var
    stall: boolean;
    written: array [slot_t] of row_result_t;
    write_now: boolean;
    take: boolean;
    accept: boolean;
    load: boolean;
    load_slot_index: slot_t;
    load_port: port_t;
    forward: boolean;
    forward_phy: phy_t;
    entry: open_t;
  begin
    -- Hold the frame SRAM at an update edge, so that the recheck and every
    -- arrival check see the same configuration and no load races a reject
    stall := phase = 0 & config_request.valid;

    -- Take a frame at any edge but an update edge
    take := arrival.valid & !stall;
    accept := false;
    if take then
      if table[arrival.source].pending then
        error "a link layer sent a second OPEN";
      end;
      accept := passes_checks(arrival.source, arrival.port);
    end;

    -- Load one stored OPEN into the window at a pass's read edge
    load := phase = 0 & !stall & any_queued();
    if load then
      if !free_slot_exists() then
        error "an OPEN waits for a full window";
      end;
      load_slot_index := first_free_slot();
      load_port := load_pointer;
      if queues[load_port].count = 0 then
        load_port := 1 - load_port;
      end;
      entry := queues[load_port].entry[0];
    end;
    forward := false;
    if !take & !load then
      for phy: phy_t do
        if table[phy].frame_due & !forward then
          forward := true;
          forward_phy := phy;
        end;
      end;
    end;

    -- Read the pass, or stall it for a configuration update
    write_now := pass_active & ((phase = 1 & !LATE_WRITE) | (phase = 0 & LATE_WRITE));
    if write_now then
      written := pass_row;
    end;
    if phase = 0 & !stall then
      read_pass(high);
    end;

    -- Write the answers, the pass and the update
    queue_answers();
    if write_now then
      write_pass(written);
      pass_active := false;
      if phase = 1 then
        for slot: slot_t do
          clear_row(slot);
        end;
      end;
    end;
    if phase = 0 & !stall then
      pass_active := true;
    end;
    if stall then
      apply_config(config_request.phy);
      config_request.valid := false;
      undefine config_request.phy;
    end;

    -- Store the frame and load the window
    if take then
      if accept then
        store_arrival();
      else
        respond(arrival.source);
      end;
      clear_arrival();
    end;
    -- Cancel a load whose OPEN the pass write has just answered
    if load & queued(entry.source) then
      remove_queued(entry.source);
      load_slot(load_slot_index, entry);
      load_pointer := 1 - load_port;
    end;
    -- Drop a forward whose connection broke at this edge
    if forward & table[forward_phy].frame_due then
      table[table[forward_phy].frame_source].rx_open := true;
      table[forward_phy].frame_due := false;
      undefine table[forward_phy].frame_source;
    end;

    phase := 1 - phase;
  end;
end;


-- Link layers and the APB side
ruleset source: phy_t; port: port_t; rank: rank_t do
  rule "OPEN arrives"
    !arrival.valid & link_up[source] & !outstanding[source]
  ==>
  begin
    outstanding[source] := true;
    arrival.valid := true;
    arrival.source := source;
    arrival.port := port;
    arrival.rank := rank;
  end;
end;

ruleset phy: phy_t do
  rule "connection ends"
    table[phy].connected & table[phy].rx_open
    & table[table[phy].partner].connected & table[table[phy].partner].rx_open
  ==>
  begin
    make_idle(table[phy].partner);
    make_idle(phy);
  end;

  rule "drained partner closes"
    table[phy].draining
  ==>
  begin
    make_idle(phy);
  end;

  rule "configuration write"
    !config_request.valid & !writes_stopped
  ==>
  begin
    config_request.valid := true;
    config_request.phy := phy;
  end;
end;


rule "APB writes stop"
  !writes_stopped
==>
begin
  writes_stopped := true;
end;


-- A reserved phy sends an OPEN that ranks above its claimant's
cover "new OPEN of a reserved phy ranks above its claimant"
  arrival.valid & table[arrival.source].reserved
  & exists slot: slot_t do
      slots[slot].valid & slots[slot].source = table[arrival.source].claimant
      & (arrival.rank > slots[slot].rank
         | (arrival.rank = slots[slot].rank & arrival.source < slots[slot].source))
    end;


-- Ownership
invariant "partners point at each other"
  forall phy: phy_t do
    table[phy].connected -> (table[table[phy].partner].connected
                             & table[table[phy].partner].partner = phy
                             & table[phy].partner != phy)
  end;

invariant "one OPEN per source"
  forall phy: phy_t do
    (exists slot: slot_t do slots[slot].valid & slots[slot].source = phy end)
      -> !queued(phy)
  end
  & forall first: slot_t do forall second: slot_t do
    (first != second & slots[first].valid & slots[second].valid)
      -> slots[first].source != slots[second].source
  end end;

invariant "stored OPENs are pending and unanswered"
  forall slot: slot_t do
    slots[slot].valid -> (table[slots[slot].source].pending & outstanding[slots[slot].source])
  end
  & forall phy: phy_t do
    queued(phy) -> (table[phy].pending & outstanding[phy])
  end;

invariant "reservations belong to stored OPENs"
  forall phy: phy_t do
    table[phy].reserved -> (outstanding[table[phy].claimant] & answer_due[table[phy].claimant] = NONE)
  end;

-- Data
invariant "rx opens only after the frame"
  forall phy: phy_t do
    (table[phy].connected & table[phy].rx_open)
      -> (!table[table[phy].partner].frame_due | table[table[phy].partner].frame_source != phy)
  end;

-- No OPEN waits for a phy that has gone
invariant "stored OPENs have a destination"
  forall slot: slot_t do
    slots[slot].valid -> has_destination(slots[slot].source, slots[slot].port)
  end
  & forall phy: phy_t do
    queued(phy) -> has_destination(phy, queued_port(phy))
  end;

invariant "stored OPENs pass the arrival checks"
  forall slot: slot_t do
    slots[slot].valid -> passes_checks(slots[slot].source, slots[slot].port)
  end
  & forall phy: phy_t do
    queued(phy) -> passes_checks(phy, queued_port(phy))
  end;

-- Deadlock
liveness "every state can drain to idle"
  forall phy: phy_t do
    !table[phy].pending & !table[phy].connected & !table[phy].draining & !outstanding[phy]
  end;
