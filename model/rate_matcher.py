#!/usr/bin/env python3
# Rate matcher cycle model

import argparse
import sys

DWORD_BITS = 34
WORD_BITS = 64
RING_DWORDS = 120
RING_BITS = RING_DWORDS * DWORD_BITS
PHY_WORDS = 64
READ_LATENCY = 2
READ_WORDS = 3
# Four dwords cover the flag register and the crossbar even without pacing,
# where pacing alone needs three
SKID_DWORDS = 4
LATENCY_LIMIT = 8

# Start the window after the pause has ended. The transmit register still
# holds the idle that it took before the pause, and that idle leaves first.
SETTLE_CYCLES = 12

TAG_DATA = 0
TAG_IDLE = 2
TAG_CLOSE = 3


class RingOverflow(Exception):
    pass


class MatcherSram:
    # Two phys share one two-port macro. Phy 2k owns words 0 to 63 and both
    # ports on even cycles, phy 2k+1 owns words 64 to 127 on odd cycles.

    def __init__(self):
        self.words = [0] * (2 * PHY_WORDS)

    def _check(self, cycle, half, index):
        if cycle % 2 != half:
            raise AssertionError(f"phy half {half} used the macro on cycle {cycle}")
        if not 0 <= index < PHY_WORDS:
            raise AssertionError(f"word {index} outside the phy's 64 words")

    def write(self, cycle, half, index, data, mask):
        self._check(cycle, half, index)
        address = half * PHY_WORDS + index
        self.words[address] = (self.words[address] & ~mask) | (data & mask)

    def read(self, cycle, half, index):
        self._check(cycle, half, index)
        return self.words[half * PHY_WORDS + index]


def ring_word_end(position):
    return min((position // WORD_BITS + 1) * WORD_BITS, RING_BITS)


class Dword:
    __slots__ = ("tag", "data", "sequence", "accepted", "written")

    def __init__(self, tag, data, sequence):
        self.tag = tag
        self.data = data
        self.sequence = sequence
        self.accepted = None
        self.written = None

    @property
    def bits(self):
        return (self.tag << 32) | self.data


class RateMatcher:
    """Buffer of the transmitting phy: packer, ring, read buffer, transmit register."""

    def __init__(self, sram, half, read_words=READ_WORDS):
        self.sram = sram
        self.half = half
        self.read_words = read_words
        self.staged = []
        self.staged_bits = 0
        self.write_position = 0
        self.read_position = 0
        self.ring_used = 0
        self.read_buffer = []
        self.in_flight = []
        self.transmit = None
        self.open = True
        self.max_staged_bits = 0

    # Fill seen by the receive side: ring plus staging
    def fill_bits(self):
        return self.ring_used + self.staged_bits

    def room_for(self, dwords):
        return self.fill_bits() + dwords * DWORD_BITS <= RING_BITS

    def buffered_bits(self):
        return sum(entry[1] for entry in self.read_buffer)

    def stage(self, dword):
        self.staged.append([dword, DWORD_BITS])
        self.staged_bits += DWORD_BITS
        self.max_staged_bits = max(self.max_staged_bits, self.staged_bits)

    def write_slot(self, cycle):
        if cycle % 2 != self.half or not self.staged_bits:
            return
        room = ring_word_end(self.write_position) - self.write_position
        count = min(room, self.staged_bits)
        if self.ring_used + count > RING_BITS:
            raise RingOverflow(f"cycle {cycle}: ring overflow at {self.ring_used} bits")

        # Gather the staged bits for this word
        value = 0
        taken = 0
        while taken < count:
            entry = self.staged[0]
            dword, left = entry
            part = min(left, count - taken)
            low = DWORD_BITS - left
            value |= ((dword.bits >> low) & ((1 << part) - 1)) << taken
            taken += part
            entry[1] -= part
            if entry[1] == 0:
                dword.written = cycle
                self.staged.pop(0)

        # Write under the mask
        offset = self.write_position % WORD_BITS
        mask = ((1 << count) - 1) << offset
        self.sram.write(cycle, self.half, self.write_position // WORD_BITS, value << offset, mask)
        self.staged_bits -= count
        self.ring_used += count
        self.write_position = (self.write_position + count) % RING_BITS

    def read_slot(self, cycle):
        if cycle % 2 != self.half or not self.ring_used:
            return
        if len(self.read_buffer) + len(self.in_flight) >= self.read_words:
            return
        end = ring_word_end(self.read_position)
        count = min(end - self.read_position, self.ring_used)
        word = self.sram.read(cycle, self.half, self.read_position // WORD_BITS)
        value = (word >> (self.read_position % WORD_BITS)) & ((1 << count) - 1)
        self.in_flight.append((cycle + READ_LATENCY, value, count))
        self.ring_used -= count
        self.read_position = (self.read_position + count) % RING_BITS

    def land(self, cycle):
        while self.in_flight and self.in_flight[0][0] == cycle:
            _, value, count = self.in_flight.pop(0)
            self.read_buffer.append([value, count])

    def take_dword(self):
        value = 0
        taken = 0
        while taken < DWORD_BITS:
            entry = self.read_buffer[0]
            part = min(entry[1], DWORD_BITS - taken)
            value |= (entry[0] & ((1 << part) - 1)) << taken
            entry[0] >>= part
            entry[1] -= part
            taken += part
            if entry[1] == 0:
                self.read_buffer.pop(0)
        return value >> 32, value & 0xFFFFFFFF

    # Reload the transmit register when it is empty or its dword moves
    def reload(self, moved):
        if self.transmit is not None and not moved:
            return
        if self.buffered_bits() >= DWORD_BITS:
            self.transmit = self.take_dword()
        elif self.open:
            self.transmit = (TAG_IDLE, 0)
        else:
            self.transmit = None


class Stream:
    """One direction of a connection: rx of the source phy to tx of the destination."""

    def __init__(self, destination_phy=0, read_words=READ_WORDS, pacing=True,
                 skid=SKID_DWORDS, rx_valid=None, tx_ready=None, dwords=None):
        self.sram = MatcherSram()
        self.matcher = RateMatcher(self.sram, destination_phy % 2, read_words)
        self.pacing = pacing
        self.skid = skid
        self.rx_valid = rx_valid or (lambda cycle: True)
        self.tx_ready = tx_ready or (lambda cycle: True)
        self.source = iter(dwords) if dwords is not None else self._counting_source()
        self.offered = None
        self.rx_ready = False
        self.moved_history = [False, False]
        self.input_register = None
        self.output_register = None
        self.accepted = []
        self.sent = []
        self.sent_cycles = []
        self.cycle = 0

    @staticmethod
    def _counting_source():
        sequence = 0
        while True:
            yield Dword(TAG_DATA, (0x5A000000 + sequence * 0x9E37) & 0xFFFFFFFF, sequence)
            sequence += 1

    def step(self):
        cycle = self.cycle
        matcher = self.matcher
        room = matcher.room_for(self.skid)

        # Move the transmit dword
        tx_moved = matcher.transmit is not None and self.tx_ready(cycle)
        if tx_moved:
            self.sent.append(matcher.transmit)
            self.sent_cycles.append(cycle)
            if matcher.transmit[0] == TAG_CLOSE:
                matcher.open = False

        # Land words, then reload and issue reads
        matcher.land(cycle)
        matcher.reload(tx_moved)
        matcher.read_slot(cycle)
        matcher.write_slot(cycle)

        # Advance the crossbar pipeline
        if self.output_register is not None and self.output_register.tag != TAG_IDLE:
            matcher.stage(self.output_register)
        self.output_register = self.input_register
        self.input_register = None

        # Take a receive dword
        if self.offered is None:
            self.offered = next(self.source, None)
        rx_moved = self.rx_ready and self.offered is not None and self.rx_valid(cycle)
        if rx_moved:
            self.offered.accepted = cycle
            self.input_register = self.offered
            self.accepted.append(self.offered)
            self.offered = None

        # Register rx_ready for the next cycle
        paced = self.pacing and rx_moved and self.moved_history[-1]
        self.rx_ready = room and not paced
        self.moved_history = [self.moved_history[-1], rx_moved]
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def data_sent(self, first, last):
        return sum(1 for dword, cycle in zip(self.sent, self.sent_cycles)
                   if first <= cycle < last and dword[0] != TAG_IDLE)

    def check_order(self):
        received = [(dword.tag, dword.data) for dword in self.accepted if dword.tag != TAG_IDLE]
        sent = [dword for dword in self.sent if dword[0] != TAG_IDLE]
        if received[:len(sent)] != sent:
            raise AssertionError("dwords left tx out of order or changed")
        return len(sent)


def two_in_three(offset, pause=0):
    return lambda cycle: cycle >= pause and (cycle + offset) % 3 != 2


# Data dwords per 1000 cycles after a tx_ready pause (DR-1)
def paused_throughput(read_words, phase, offset, pause, settle=SETTLE_CYCLES, window=1000):
    stream = Stream(destination_phy=phase, read_words=read_words,
                    tx_ready=two_in_three(offset, pause))
    first = pause + settle
    stream.run(first + window + 10)
    stream.check_order()
    return stream.data_sent(first, first + window)


def throughput_range(read_words, pauses=range(200, 212)):
    results = [paused_throughput(read_words, phase, offset, pause)
               for phase in (0, 1) for offset in (0, 1, 2) for pause in pauses]
    return min(results), max(results)


# Latency in edges from the rx beat to the SRAM write of its last bit (DR-12)
def write_latencies(pacing, phase, start=0, dwords=200):
    stream = Stream(destination_phy=phase, pacing=pacing,
                    rx_valid=lambda cycle: cycle >= start,
                    tx_ready=two_in_three(0))
    while len(stream.accepted) < dwords or any(d.written is None for d in stream.accepted[:dwords]):
        stream.step()
        if stream.cycle > 20 * dwords:
            raise AssertionError("stream stalled")
    stream.check_order()
    return [dword.written - dword.accepted for dword in stream.accepted[:dwords]], stream


def worst_latency(pacing, dwords=200):
    worst = 0
    for phase in (0, 1):
        for start in (0, 1, 2):
            latencies, _ = write_latencies(pacing, phase, start, dwords)
            worst = max(worst, max(latencies))
    return worst


def latency_after(pacing, count):
    worst = 0
    for phase in (0, 1):
        for start in (0, 1):
            latencies, _ = write_latencies(pacing, phase, start, count)
            worst = max(worst, latencies[count - 1])
    return worst


# Fill with tx stopped, to size the skid
def overflows(skid, pacing, cycles=600):
    stream = Stream(skid=skid, pacing=pacing, tx_ready=lambda cycle: False)
    try:
        stream.run(cycles)
    except RingOverflow:
        return True
    return False


def smallest_skid(pacing):
    return next(skid for skid in range(0, 10) if not overflows(skid, pacing))


def main(argv=None):
    parser = argparse.ArgumentParser(description="rate matcher figures")
    parser.add_argument("--read-words", type=int, nargs="+", default=[2, 3])
    args = parser.parse_args(argv)

    print("rate matcher: throughput after a tx_ready pause, 2 of 3 cycles ready")
    for words in args.read_words:
        low, high = throughput_range(words)
        print(f"  read buffer {words} words: {low} to {high} data dwords per 1000 cycles")

    print("rate matcher: data latency, rx beat to SRAM write")
    paced = worst_latency(True)
    print(f"  paced two in three: worst {paced} cycles (limit {LATENCY_LIMIT})")
    for count in (64, 96):
        print(f"  back to back, dword {count}: {latency_after(False, count)} cycles")

    peak = max(write_latencies(True, phase, start)[1].matcher.max_staged_bits
               for phase in (0, 1) for start in (0, 1, 2))
    print(f"  packer staging peak, paced: {peak} bits")

    print("rate matcher: skid with tx stopped")
    for pacing in (True, False):
        print(f"  smallest skid, pacing {'on' if pacing else 'off'}: {smallest_skid(pacing)} dwords")
    print(f"  model skid: {SKID_DWORDS} dwords")
    return 0 if paced <= LATENCY_LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())
