#!/usr/bin/env python3
# Connection protocol reference model

import sys
from dataclasses import dataclass, field

NUM_PHYS = 16
RANK_SLOTS = 16
KEY_BITS = 27
KEY_MODULO = 1 << KEY_BITS
KEY_HALF = 1 << (KEY_BITS - 1)

ACCEPT = 0
NO_DESTINATION = 1
BAD_RATE = 2
RETRY = 3
BAD_DESTINATION = 4

RESULT_NAMES = {ACCEPT: "accept", NO_DESTINATION: "no destination",
                BAD_RATE: "unsupported rate", RETRY: "retry",
                BAD_DESTINATION: "bad destination"}

# Release that the Switch model follows unless told otherwise
RELEASE = (1, 2)


def wait_microseconds(field_value):
    if field_value & 0x8000:
        return 32768 + 1000 * (field_value & 0x7FFF)
    return field_value


def rank_key(arrival_us, wait_field):
    return (arrival_us - wait_microseconds(wait_field)) % KEY_MODULO


def key_earlier(first, second):
    return (first - second) % KEY_MODULO >= KEY_HALF


@dataclass(eq=False)
class Open:
    source: int
    port: int
    rate: int
    key: int = 0
    sas: int = 0
    wait: int = 0
    ranked: bool = True

    def __repr__(self):
        return f"OPEN({self.source}->port {self.port})"


def ranks_higher(first, second):
    if first.key != second.key:
        return key_earlier(first.key, second.key)
    if first.sas != second.sas:
        return first.sas > second.sas
    return first.source < second.source


def rank_order(opens):
    ordered = []
    for candidate in opens:
        position = 0
        while position < len(ordered) and ranks_higher(ordered[position], candidate):
            position += 1
        ordered.insert(position, candidate)
    return ordered


@dataclass
class Phy:
    link_up: bool = False
    rate: int = 0
    port: int = 0
    partner: int = None
    reserved: int = None
    pending: bool = False
    pending_row: int = None


@dataclass
class PassResult:
    grants: dict = field(default_factory=dict)
    grant_masks: dict = field(default_factory=dict)
    claims: dict = field(default_factory=dict)
    claim_masks: dict = field(default_factory=dict)
    retries: list = field(default_factory=list)


def wavefront(requests, diagonal, size=NUM_PHYS):
    # Visit the wrapped diagonals (row + column) mod size from the priority one
    row_taken = set()
    column_taken = set()
    grants = {}
    for step in range(size):
        current = (diagonal + step) % size
        for row in range(size):
            column = (current - row) % size
            if row in row_taken or column in column_taken:
                continue
            if column in requests.get(row, ()):
                grants[row] = column
                row_taken.add(row)
                column_taken.add(column)
    return grants


def allocation_pass(rows, phys, diagonal=0):
    """rows are the window slots in rank order (None for an empty slot).

    phys[p].reserved and phys[p].pending_row hold row numbers of this pass,
    pending_row None meaning that the phy's OPEN is on its way to the window.
    A row whose OPEN is not yet ranked neither takes part nor can be claimed.
    """
    result = PassResult()

    def could_use(row, phy):
        entry = phys[phy]
        request = rows[row]
        return (entry.port == request.port and phy != request.source and entry.link_up
                and entry.rate >= request.rate and entry.partner is None
                and entry.reserved in (None, row))

    def usable(row, phy):
        return could_use(row, phy) and not phys[phy].pending

    # Claim only an OPEN that is ranked in the window and ranks below the claimant
    def ranks_below(phy, row):
        other = phys[phy].pending_row
        return other is not None and rows[other].ranked and other > row

    # Take part only when ranked and with an idle source
    taking_part = [row for row, request in enumerate(rows)
                   if request is not None and request.ranked
                   and phys[request.source].partner is None
                   and phys[request.source].reserved is None]

    # Mask rows per port
    requests = {}
    usable_sets = {}
    for port in sorted({rows[row].port for row in taking_part}):
        port_rows = [row for row in taking_part if rows[row].port == port]
        for row in port_rows:
            usable_sets[row] = frozenset(p for p in range(len(phys)) if usable(row, p))
        union = frozenset().union(*(usable_sets[row] for row in port_rows))
        if all(usable_sets[row] == union for row in port_rows):
            for row in port_rows[:len(union)]:
                requests[row] = union
        else:
            first = next((row for row in port_rows if usable_sets[row]), None)
            if first is not None:
                requests[first] = usable_sets[first]

    size = max(len(phys), len(rows))
    result.grants = wavefront(requests, diagonal, size)
    for row in requests:
        if row not in result.grants:
            raise AssertionError(f"row {row} requested and was not granted")
        result.grant_masks[row] = requests[row]

    # Pick one claimant over the whole window
    claimant = None
    for row in taking_part:
        if usable_sets[row]:
            continue
        victims = frozenset(p for p in range(len(phys))
                            if phys[p].pending and could_use(row, p) and ranks_below(p, row))
        if victims:
            claimant = row
            break

    # Keep a granted victim's grant; the claimant then waits for the next pass
    if claimant is not None:
        granted_sources = {rows[row].source for row in result.grants}
        left = victims - granted_sources
        if left:
            victim = min(left)
            result.claims[claimant] = victim
            result.claim_masks[claimant] = left
            result.retries.append(victim)
    return result


@dataclass
class Response:
    result: int
    source: int
    granted: int
    port: int

    def __repr__(self):
        return f"{RESULT_NAMES[self.result]}(src {self.source}, phy {self.granted}, port {self.port})"


class Switch:
    """Connection protocol at the level of OPENs, passes and connection events."""

    # The window has a slot for every phy. RANK_SLOTS (slots) sets only how
    # many cycles the ranking of a loaded OPEN takes, and at 8 and at 16 the
    # OPEN is ranked for the next pass, so passes do not depend on it.
    def __init__(self, slots=RANK_SLOTS, phys=NUM_PHYS, release=RELEASE):
        if not 8 <= slots <= 16:
            raise ValueError(f"RANK_SLOTS {slots} is outside 8 to 16")
        self.slots = slots
        self.release = release
        self.loads_held = False
        self.phys = [Phy(port=p) for p in range(phys)]
        self.queues = {}
        self.window = []
        self.reservations = {}
        self.pending_opens = {}
        self.responses = []
        self.connections = {}
        self.load_pointer = 0
        self.time_us = 0
        self.unchecked = []

    # Configure one phy
    def configure(self, phy, link_up=None, rate=None, port=None):
        entry = self.phys[phy]
        changed = (link_up is False and entry.link_up) or (port is not None and port != entry.port)
        if link_up is not None:
            entry.link_up = link_up
        if rate is not None:
            entry.rate = rate
        if port is not None:
            entry.port = port
        return changed

    # Apply one bank. With defer_queue the queued OPENs wait for recheck_queue,
    # as the queue recheck of the RTL runs while passes go on.
    def update_config(self, settings, defer_queue=False):
        broken = [phy for phy, values in settings.items() if self.configure(phy, **values)]
        for phy in broken:
            self.break_connection(phy)
        if defer_queue:
            self.recheck(self.window)
            for request in self.pending_opens.values():
                if request not in self.window and request not in self.unchecked:
                    self.unchecked.append(request)
        else:
            self.recheck()

    # Return every register to its reset value, so every link is down
    def apb_reset(self):
        self.update_config({phy: {"link_up": False, "rate": 0, "port": phy}
                            for phy in range(len(self.phys))})

    def port_members(self, port, source):
        return [p for p, entry in enumerate(self.phys)
                if entry.port == port and p != source and entry.link_up]

    def arrival_check(self, request):
        source = self.phys[request.source]
        if not source.link_up:
            return RETRY
        if self.release >= (1, 2) and source.port == request.port:
            return BAD_DESTINATION
        members = self.port_members(request.port, request.source)
        if not members:
            return NO_DESTINATION
        if all(self.phys[p].rate < request.rate for p in members):
            return BAD_RATE
        return ACCEPT

    def respond(self, result, request, granted=0):
        self.responses.append(Response(result, request.source, granted, request.port))

    # Take an OPEN from the bus
    def arrive(self, source, port, rate, wait=0, sas=0):
        request = Open(source, port, rate, rank_key(self.time_us, wait), sas, wait)
        if self.phys[source].pending:
            self.respond(RETRY, request)
            return None
        result = self.arrival_check(request)
        if result != ACCEPT:
            self.respond(result, request)
            return None
        self.queues.setdefault(port, []).append(request)
        self.phys[source].pending = True
        self.pending_opens[source] = request

        # End a reservation of the source, so that its OPEN meets the claimant by rank
        self.reservations.pop(source, None)
        return request

    # Move queued OPENs into the window, where they are ranked for the next pass
    def load_window(self, limit=None):
        ports = sorted(self.queues)
        if not ports:
            return
        turns = 0
        loaded = 0
        while (limit is None or loaded < limit) and any(self.queues[p] for p in ports):
            port = ports[(self.load_pointer + turns) % len(ports)]
            if self.queues[port]:
                # Check a deferred OPEN before it enters the window
                request = self.queues[port][0]
                if request in self.unchecked and self.recheck([request]):
                    continue
                self.window.append(self.queues[port].pop(0))
                loaded += 1
            turns += 1
        self.load_pointer = (self.load_pointer + turns) % max(len(ports), 1)

    def forget(self, request):
        if request in self.unchecked:
            self.unchecked.remove(request)
        if request in self.window:
            self.window.remove(request)
        else:
            self.queues[request.port].remove(request)
        self.phys[request.source].pending = False
        del self.pending_opens[request.source]
        for phy, holder in list(self.reservations.items()):
            if holder is request:
                del self.reservations[phy]

    # Answer the OPENs that fail a check and count them
    def recheck(self, requests=None):
        if requests is None:
            requests = self.pending_opens.values()
        answered = 0
        for request in list(requests):
            if request in self.unchecked:
                self.unchecked.remove(request)
            result = self.arrival_check(request)
            if result != ACCEPT:
                self.forget(request)
                self.respond(result, request)
                answered += 1
        return answered

    def recheck_queue(self):
        return self.recheck(self.unchecked)

    # Run one pass over the window. While loads are held (a recheck walk runs)
    # the pass sees only the OPENs already ranked.
    def allocate(self, diagonal=0):
        if not self.loads_held:
            self.load_window()
        rows = rank_order(self.window)
        row_of = {id(request): row for row, request in enumerate(rows)}
        view = []
        for phy, entry in enumerate(self.phys):
            holder = self.reservations.get(phy)
            pending = self.pending_opens.get(phy)
            view.append(Phy(entry.link_up, entry.rate, entry.port, entry.partner,
                            None if holder is None else row_of[id(holder)],
                            entry.pending,
                            None if pending is None else row_of.get(id(pending))))
        result = allocation_pass(rows, view, diagonal)

        # Apply grants
        for row, phy in result.grants.items():
            request = rows[row]
            self.reservations.pop(phy, None)
            self.forget(request)
            self.connect(request.source, phy)
            self.respond(ACCEPT, request, phy)

        # Apply the claim, which ends the claimant's earlier reservation
        for row, victim in result.claims.items():
            loser = self.pending_opens[victim]
            self.forget(loser)
            self.respond(RETRY, loser)
            for phy, holder in list(self.reservations.items()):
                if holder is rows[row]:
                    del self.reservations[phy]
            self.reservations[victim] = rows[row]
        self.check()
        return rows, result

    def connect(self, first, second):
        for phy in (first, second):
            if self.phys[phy].partner is not None:
                raise AssertionError(f"phy {phy} already has partner {self.phys[phy].partner}")
        self.phys[first].partner = second
        self.phys[second].partner = first
        key = (min(first, second), max(first, second))
        self.connections[key] = set()

    # Record a close dword leaving tx of the receiver
    def end_direction(self, sender):
        receiver = self.phys[sender].partner
        if receiver is None:
            raise AssertionError(f"close from phy {sender} without a connection")
        key = (min(sender, receiver), max(sender, receiver))
        self.connections[key].add(sender)
        if len(self.connections[key]) == 2:
            self.disconnect(sender, receiver)

    def disconnect(self, first, second):
        del self.connections[(min(first, second), max(first, second))]
        self.phys[first].partner = None
        self.phys[second].partner = None

    def break_connection(self, phy):
        partner = self.phys[phy].partner
        if partner is not None:
            self.disconnect(phy, partner)
        return partner

    def check(self):
        for phy, entry in enumerate(self.phys):
            if entry.partner is not None and self.phys[entry.partner].partner != phy:
                raise AssertionError(f"phy {phy} points at {entry.partner}, which does not point back")
            if entry.pending != (phy in self.pending_opens):
                raise AssertionError(f"pending bit of phy {phy} disagrees with the OPENs")
        for phy, holder in self.reservations.items():
            if holder.source not in self.pending_opens:
                raise AssertionError(f"phy {phy} reserved for an answered OPEN")
            if phy in self.pending_opens:
                raise AssertionError(f"phy {phy} is reserved and a pending source")
        if len(self.window) > len(self.phys):
            raise AssertionError("window holds more OPENs than there are phys")


# A granted phy that a break meets in mid-frame closes only the part of the
# frame that has appeared on its tx. With no frame dword shown, its link
# layer never saw the OPEN, so it gets nothing (finding M2).
def break_close_owed(link_up, direction_ended, frame_dwords_shown):
    if not link_up or direction_ended:
        return False
    if frame_dwords_shown is None:
        return True
    return frame_dwords_shown > 0


# The partner whose link layer saw the connection drains: it takes and drops
# its own dwords up to its close, and is idle only once both directions end.
def break_drain_owed(link_up, direction_ended, close_taken, frame_dwords_shown):
    if not link_up or (direction_ended and close_taken):
        return False
    if frame_dwords_shown is None:
        return True
    return frame_dwords_shown > 0


def crossing_demo():
    switch = Switch()
    for phy in range(16):
        switch.configure(phy, link_up=True, rate=0xC)
    switch.arrive(4, 6, 0xC, wait=10)
    switch.arrive(6, 4, 0xC, wait=5)
    passes = 0
    while switch.pending_opens and passes < 4:
        switch.allocate()
        passes += 1
    return switch, passes


def main():
    print("allocator: crossing OPENs 4 to 6 and 6 to 4")
    switch, passes = crossing_demo()
    for response in switch.responses:
        print(f"  {response}")
    print(f"  resolved in {passes} passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
