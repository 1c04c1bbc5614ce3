#!/usr/bin/env python3
# Reference model self-test

import os
import random
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import allocator
import gen_allocator_cases
import rate_matcher
from allocator import (ACCEPT, BAD_RATE, NO_DESTINATION, RETRY, Open, Phy, Switch,
                       allocation_pass, rank_order, wavefront)

CASES = os.path.join(ROOT, "tests", "cases", "allocator_cases.txt")


def full_switch(slots=allocator.RANK_SLOTS, **options):
    switch = Switch(slots=slots, **options)
    for phy in range(16):
        switch.configure(phy, link_up=True, rate=0xC)
    return switch


def results(switch):
    return [(response.result, response.source, response.granted) for response in switch.responses]


# Rate matcher figures

def test_dr1_two_word_read_buffer_runs_dry():
    low, high = rate_matcher.throughput_range(2)
    print(f"  two words: {low} to {high} data dwords per 1000 cycles")
    assert 630 <= low <= high <= 650


def test_dr1_three_word_read_buffer_keeps_line_rate():
    low, high = rate_matcher.throughput_range(3)
    print(f"  three words: {low} to {high} data dwords per 1000 cycles")
    assert low >= 666


def test_dr12_paced_latency_within_budget():
    worst = rate_matcher.worst_latency(True)
    print(f"  paced worst latency: {worst} cycles")
    assert worst <= rate_matcher.LATENCY_LIMIT


def test_dr12_unpaced_latency_grows():
    after_64 = rate_matcher.latency_after(False, 64)
    after_96 = rate_matcher.latency_after(False, 96)
    print(f"  back to back: {after_64} cycles after 64 dwords, {after_96} after 96")
    assert (after_64, after_96) == (8, 10)


def test_skid_covers_dwords_in_flight():
    assert not rate_matcher.overflows(rate_matcher.SKID_DWORDS, pacing=True)
    assert not rate_matcher.overflows(rate_matcher.SKID_DWORDS, pacing=False)
    assert rate_matcher.overflows(2, pacing=True)


def test_dwords_leave_in_order_with_idles():
    generator = random.Random(7)
    offered = []
    for sequence in range(400):
        tag = generator.choice((0, 0, 0, 1, 2))
        offered.append(rate_matcher.Dword(tag, generator.getrandbits(32), sequence))
    valid = [generator.random() < 0.8 for _ in range(3000)]
    ready = [generator.random() < 0.6 for _ in range(3000)]
    stream = rate_matcher.Stream(destination_phy=1, dwords=offered,
                                 rx_valid=lambda cycle: valid[cycle],
                                 tx_ready=lambda cycle: ready[cycle])
    stream.run(3000)
    sent = stream.check_order()
    print(f"  {sent} dwords checked")
    assert sent == sum(1 for dword in offered if dword.tag != 2)


def test_rx_moves_at_most_two_in_three():
    stream = rate_matcher.Stream()
    moves = []
    for _ in range(600):
        before = len(stream.accepted)
        stream.step()
        moves.append(len(stream.accepted) - before)
    assert all(sum(moves[index:index + 3]) <= 2 for index in range(len(moves) - 2))


# Ranking

def test_dr3_equal_keys_and_addresses():
    first = Open(source=1, port=5, rate=0xC, key=300, sas=0xAA)
    second = Open(source=0, port=5, rate=0xC, key=300, sas=0xAA)
    assert [request.source for request in rank_order([first, second])] == [0, 1]
    assert allocator.ranks_higher(second, first) and not allocator.ranks_higher(first, second)


def test_key_order_wraps():
    late = (allocator.KEY_MODULO - 5) % allocator.KEY_MODULO
    assert allocator.key_earlier(late, 3)
    assert not allocator.key_earlier(3, late)
    assert allocator.rank_key(10, 0x8001) == (10 - 33768) % allocator.KEY_MODULO


def test_larger_sas_address_ranks_higher():
    low = Open(source=0, port=5, rate=0xC, key=10, sas=0x10)
    high = Open(source=7, port=5, rate=0xC, key=10, sas=0x11)
    assert rank_order([low, high])[0] is high


# Allocation pass

def wide_port_phys(members):
    phys = [Phy(link_up=True, rate=0xC, port=p) for p in range(16)]
    for phy in members:
        phys[phy].port = members[0]
    return phys


def test_dr4_unmasked_array_skips_top_row():
    requests = {row: {14, 15} for row in range(3)}
    assert 0 not in wavefront(requests, 0)


def test_dr4_masked_rows_keep_rank_order():
    for diagonal in range(16):
        rows = [Open(source, 14, 0xC, key) for key, source in enumerate((3, 7, 11))]
        rows += [None] * 13
        phys = wide_port_phys([14, 15])
        for row in range(3):
            phys[rows[row].source].pending = True
            phys[rows[row].source].pending_row = row
        result = allocation_pass(rows, phys, diagonal)
        assert sorted(result.grants) == [0, 1], diagonal
        assert sorted(result.grants.values()) == [14, 15], diagonal


def test_mixed_rates_grant_only_the_top_row():
    rows = [Open(1, 8, 0xC, 0), Open(2, 8, 0xA, 1)] + [None] * 14
    phys = wide_port_phys([8, 9])
    phys[9].rate = 0xA
    for row, request in enumerate(rows[:2]):
        phys[request.source].pending = True
        phys[request.source].pending_row = row
    result = allocation_pass(rows, phys, 0)
    assert result.grants == {0: 8}


def test_dr2_crossing_opens():
    switch = full_switch()
    switch.arrive(4, 6, 0xC, wait=10)
    switch.arrive(6, 4, 0xC, wait=5)
    switch.allocate()
    assert results(switch) == [(RETRY, 6, 0)]
    switch.allocate()
    assert results(switch)[1] == (ACCEPT, 4, 6)
    assert switch.phys[4].partner == 6 and switch.phys[6].partner == 4


def test_dr2_cycle_of_four():
    switch = full_switch()
    for source in range(4):
        switch.time_us = source
        switch.arrive(source, (source + 1) % 4, 0xC)
    switch.allocate()
    assert results(switch) == [(RETRY, 1, 0)]

    # Grant the first claimant while the next one claims
    switch.allocate()
    assert results(switch)[1:] == [(ACCEPT, 0, 1), (RETRY, 3, 0)]
    switch.allocate()
    accepts = [(source, granted) for result, source, granted in results(switch) if result == ACCEPT]
    assert sorted(accepts) == [(0, 1), (2, 3)]

    # Send the retried OPENs again
    switch.arrive(1, 2, 0xC)
    switch.arrive(3, 0, 0xC)
    switch.allocate()
    assert switch.pending_opens.keys() == {1, 3}
    assert len(switch.responses) == 4


def test_dr2_victim_claimed_only_once_ranked():
    switch = full_switch()
    switch.arrive(6, 4, 0xC, wait=30)
    switch.load_window()

    # Keep phy 4's OPEN out of the window for one pass
    switch.loads_held = True
    switch.arrive(4, 6, 0xC, wait=20)
    rows, result = switch.allocate()
    assert result.claims == {} and results(switch) == []
    switch.loads_held = False
    switch.allocate()
    assert results(switch) == [(RETRY, 4, 0)]
    switch.allocate()
    assert results(switch)[1] == (ACCEPT, 6, 4)


def phy_4_sends_while_loads_held(wait):
    # Phy 6 waits for phy 4, which is in a connection
    switch = full_switch()
    switch.arrive(4, 13, 0xC)
    switch.arrive(9, 12, 0xC)
    switch.allocate()
    switch.arrive(6, 4, 0xC, wait=20)
    switch.allocate()

    # Phy 4 closes and sends an OPEN for the busy phy 12 while loads are held
    switch.loads_held = True
    switch.end_direction(4)
    switch.end_direction(13)
    switch.arrive(4, 12, 0xC, wait=wait)
    rows, result = switch.allocate()
    assert not result.claims
    assert results(switch) == [(ACCEPT, 4, 13), (ACCEPT, 9, 12)]
    assert switch.queues[12] == [switch.pending_opens[4]]
    switch.loads_held = False
    return switch


def test_victim_is_claimed_only_once_ranked():
    switch = phy_4_sends_while_loads_held(10)
    switch.allocate()
    assert results(switch)[2:] == [(RETRY, 4, 0)]
    switch.allocate()
    assert results(switch)[3] == (ACCEPT, 6, 4)


def test_higher_ranked_open_on_its_way_keeps_its_phy():
    switch = phy_4_sends_while_loads_held(30)
    switch.allocate()
    assert len(switch.responses) == 2 and not switch.reservations

    # Phy 4 goes first once phy 12 is free
    switch.end_direction(9)
    switch.end_direction(12)
    run_passes(switch)
    assert results(switch)[2:] == [(ACCEPT, 4, 12)]


def test_one_claim_a_pass():
    rows = [Open(source, port, 0xC, key) for key, (source, port) in
            enumerate(((0, 2), (1, 3), (2, 0), (3, 1)))] + [None] * 12
    phys = [Phy(link_up=True, rate=0xC, port=p) for p in range(16)]
    for row in range(4):
        phys[row].pending = True
        phys[row].pending_row = row
    result = allocation_pass(rows, phys, 0)
    assert result.claims == {0: 2} and not result.grants


def test_claimant_whose_victim_is_granted_claims_nothing():
    # Row 0 can claim only phy 6, which row 1 is granted; row 2 could claim phy 8
    rows = [Open(4, 6, 0xC, 0), Open(6, 10, 0xC, 1), Open(7, 8, 0xC, 2), Open(8, 12, 0xC, 3)]
    rows += [None] * 12
    phys = [Phy(link_up=True, rate=0xC, port=p) for p in range(16)]
    phys[12].partner, phys[13].partner = 13, 12
    for row, request in enumerate(rows[:4]):
        phys[request.source].pending = True
        phys[request.source].pending_row = row
    result = allocation_pass(rows, phys, 0)
    assert result.grants == {1: 10}
    assert not result.claims


def test_second_claim_ends_the_first_reservation():
    switch = full_switch()
    switch.update_config({9: {"port": 5}})
    switch.arrive(12, 13, 0xC)
    switch.allocate()
    switch.arrive(5, 12, 0xC, wait=10)
    switch.arrive(9, 12, 0xC, wait=10)
    switch.arrive(3, 5, 0xC, wait=50)
    switch.allocate()
    claimant = switch.pending_opens[3]
    assert switch.reservations == {5: claimant}

    # Phy 5 goes down, so the claimant claims phy 9
    switch.update_config({5: {"link_up": False}})
    switch.allocate()
    assert switch.reservations == {9: claimant}
    switch.allocate()
    assert results(switch)[-1] == (ACCEPT, 3, 9)


# Reservation and a new OPEN of the reserved phy

def reserve_phy_4():
    # Port 7 holds phys 2, 4 and 8: 2 is in a connection, 8 is down
    switch = full_switch()
    switch.update_config({2: {"port": 7}, 4: {"port": 7}, 7: {"port": 3},
                          8: {"port": 7, "link_up": False}})
    switch.arrive(2, 3, 0xC)
    switch.arrive(6, 11, 0xC)
    switch.allocate()
    switch.arrive(4, 6, 0xC)
    switch.arrive(15, 7, 0xC, wait=53)
    switch.allocate()
    assert results(switch)[-1] == (RETRY, 4, 0)
    assert switch.reservations == {4: switch.pending_opens[15]}
    return switch


def run_passes(switch, count=8):
    for _ in range(count):
        if not switch.pending_opens:
            break
        switch.allocate()


def test_new_open_above_claimant_ends_reservation():
    switch = reserve_phy_4()

    # The new OPEN of phy 4 ranks above the claimant and its phy is free
    switch.arrive(4, 5, 0xB, wait=14918)
    assert not switch.reservations
    run_passes(switch)
    assert results(switch)[-1] == (ACCEPT, 4, 5)
    assert switch.pending_opens.keys() == {15}

    # The claimant gets phy 4 once that connection ends
    switch.end_direction(4)
    switch.end_direction(5)
    run_passes(switch)
    assert results(switch)[-1] == (ACCEPT, 15, 4)
    assert not switch.pending_opens


def test_new_open_above_claimant_claims_its_source():
    switch = reserve_phy_4()
    switch.arrive(4, 15, 0xC, wait=14918)
    run_passes(switch)
    assert results(switch)[-2:] == [(RETRY, 15, 0), (ACCEPT, 4, 15)]
    assert not switch.pending_opens


def test_new_open_below_claimant_is_claimed_again():
    switch = reserve_phy_4()
    switch.arrive(4, 6, 0xC)
    assert not switch.reservations
    switch.allocate()
    assert results(switch)[-1] == (RETRY, 4, 0)
    switch.allocate()
    assert results(switch)[-1] == (ACCEPT, 15, 4)


# Every pending OPEN ranked

def test_open_for_free_phy_passes_eight_waiting_opens():
    for slots in (8, 16):
        switch = full_switch(slots)
        switch.arrive(0, 1, 0xC)
        switch.allocate()
        for order in range(8):
            switch.arrive(2 + order, 1, 0xC, wait=10 + order)
        run_passes(switch, 3)
        switch.time_us = 60
        switch.arrive(10, 11, 0xC, wait=20000)
        switch.allocate()
        print(f"  RANK_SLOTS {slots}: {results(switch)[-1]}")
        assert results(switch)[1:] == [(ACCEPT, 10, 11)], slots


def test_grants_follow_rank_with_fourteen_waiting():
    generator = random.Random(3)
    for slots in (8, 16):
        switch = full_switch(slots)
        switch.arrive(0, 1, 0xC)
        switch.allocate()
        waits = [generator.randrange(1, 2000) for _ in range(14)]
        for order, source in enumerate(range(2, 16)):
            switch.time_us = 10 * order
            switch.arrive(source, 1, 0xC, wait=waits[order])
            switch.allocate()
        expected = [request.source for request in rank_order(switch.pending_opens.values())]
        switch.end_direction(0)
        switch.end_direction(1)
        granted = []
        while switch.pending_opens:
            switch.allocate()
            source = switch.phys[1].partner
            granted.append(source)
            switch.end_direction(source)
            switch.end_direction(1)
        assert granted == expected, (slots, granted, expected)


def test_victim_ranking_above_is_not_claimed():
    switch = full_switch()
    switch.arrive(6, 4, 0xC, wait=20)
    switch.arrive(4, 6, 0xC, wait=30)
    rows, result = switch.allocate()
    assert result.claims == {0: 6}
    assert results(switch) == [(RETRY, 6, 0)]


def test_unranked_rows_neither_take_part_nor_are_claimed():
    # Rows 0 and 1 on port 8 are loaded but not yet ranked; row 3 crosses row 2
    rows = [Open(0, 8, 0xC, 0, ranked=False), Open(1, 8, 0xC, 1, ranked=False),
            Open(4, 6, 0xC, 2), Open(6, 4, 0xC, 3, ranked=False)] + [None] * 12
    phys = [Phy(link_up=True, rate=0xC, port=p) for p in range(16)]
    phys[9].port = 8
    for row, request in enumerate(rows[:4]):
        phys[request.source].pending = True
        phys[request.source].pending_row = row
    result = allocation_pass(rows, phys, 0)
    assert not result.grants and not result.claims

    # Once ranked, row 3 is claimed by row 2
    rows[3].ranked = True
    result = allocation_pass(rows, phys, 0)
    assert result.claims == {2: 6} and result.retries == [6]


def test_granted_victim_keeps_its_grant():
    switch = full_switch()
    switch.arrive(4, 6, 0xC, wait=10)
    switch.arrive(6, 10, 0xC, wait=5)
    switch.allocate()
    assert results(switch) == [(ACCEPT, 6, 10)]


# Arrival checks, closes and configuration updates

def test_arrival_checks():
    switch = full_switch()
    switch.configure(9, rate=0xA)
    switch.configure(5, link_up=False)
    switch.arrive(1, 5, 0xC)
    switch.arrive(2, 9, 0xC)
    switch.arrive(3, 9, 0xA)
    switch.arrive(3, 7, 0xA)
    assert results(switch) == [(NO_DESTINATION, 1, 0), (BAD_RATE, 2, 0), (RETRY, 3, 0)]
    assert switch.phys[3].pending


def test_source_is_never_its_own_destination():
    switch = full_switch(release=(1, 1))
    switch.arrive(4, 4, 0xC)
    assert results(switch) == [(NO_DESTINATION, 4, 0)]


def test_source_link_down_is_a_retry():
    switch = full_switch()
    switch.configure(6, link_up=False)
    switch.arrive(6, 9, 0xC)
    assert results(switch) == [(RETRY, 6, 0)]
    assert not switch.phys[6].pending
    switch.configure(6, link_up=True)
    switch.arrive(6, 9, 0xC)
    switch.arrive(3, 9, 0xC)
    switch.allocate()
    switch.arrive(2, 6, 0xC)
    switch.allocate()
    assert switch.phys[2].pending
    switch.update_config({2: {"link_up": False}})
    assert results(switch)[-1] == (RETRY, 2, 0)
    assert not switch.phys[2].pending


def test_dr9_link_down_rejects_waiting_open():
    switch = full_switch()
    switch.arrive(7, 5, 0xC)
    switch.allocate()
    switch.arrive(3, 5, 0xC)
    switch.allocate()
    assert switch.phys[3].pending
    switch.update_config({5: {"link_up": False}})
    assert results(switch)[-1] == (NO_DESTINATION, 3, 0)
    assert switch.phys[7].partner is None and not switch.phys[3].pending


def test_lowered_rate_keeps_connection_and_rejects():
    switch = full_switch()
    switch.arrive(1, 2, 0xC)
    switch.allocate()
    switch.arrive(4, 2, 0xC)
    switch.update_config({2: {"rate": 0xA}})
    assert switch.phys[1].partner == 2
    assert results(switch)[-1] == (BAD_RATE, 4, 0)


def test_close_frees_both_phys():
    switch = full_switch()
    switch.arrive(1, 2, 0xC)
    switch.allocate()
    switch.end_direction(2)
    assert switch.phys[1].partner == 2
    switch.end_direction(1)
    assert switch.phys[1].partner is None and switch.phys[2].partner is None


def test_break_drains_only_a_partner_that_saw_the_connection():
    # A close of a shown frame dword starts the drain; no dword shown, no drain
    assert allocator.break_drain_owed(True, False, False, 1)
    assert not allocator.break_drain_owed(True, False, False, 0)
    assert allocator.break_drain_owed(True, False, False, None)
    assert allocator.break_drain_owed(True, True, False, None)
    assert allocator.break_drain_owed(True, False, True, None)
    assert not allocator.break_drain_owed(True, True, True, None)
    assert not allocator.break_drain_owed(False, False, False, 2)


def test_m2_break_closes_only_a_frame_that_has_shown():
    # None stands for a partner that is not waiting for a forwarded frame
    assert allocator.break_close_owed(True, False, None)
    assert not allocator.break_close_owed(True, False, 0)
    for shown in range(1, 9):
        assert allocator.break_close_owed(True, False, shown)
    assert not allocator.break_close_owed(False, False, 3)
    assert not allocator.break_close_owed(True, True, None)


def test_reservation_released_when_claimant_is_answered():
    switch = full_switch()
    switch.arrive(4, 6, 0xC, wait=10)
    switch.arrive(6, 4, 0xC, wait=5)
    switch.allocate()
    assert switch.reservations
    switch.update_config({6: {"link_up": False}})
    assert results(switch)[-1] == (NO_DESTINATION, 4, 0)
    assert not switch.reservations


# Bad destination (release 1.2)

def test_bad_destination_code():
    assert allocator.BAD_DESTINATION == 4
    assert allocator.RESULT_NAMES[allocator.BAD_DESTINATION] == "bad destination"


def test_narrow_loopback_is_a_bad_destination():
    switch = full_switch()
    switch.arrive(4, 4, 0xC)
    assert results(switch) == [(allocator.BAD_DESTINATION, 4, 0)]
    assert not switch.phys[4].pending


def test_wide_loopback_with_another_phy_up():
    switch = full_switch()
    switch.update_config({9: {"port": 8}})
    switch.arrive(9, 8, 0xC)
    switch.arrive(8, 8, 0xC)
    assert results(switch) == [(allocator.BAD_DESTINATION, 9, 0),
                               (allocator.BAD_DESTINATION, 8, 0)]
    assert not switch.pending_opens


def test_wide_loopback_accepted_before_release_1_2():
    switch = full_switch(release=(1, 1))
    switch.update_config({9: {"port": 8}})
    switch.arrive(9, 8, 0xC)
    switch.allocate()
    assert results(switch) == [(ACCEPT, 9, 8)]


def test_bad_destination_comes_after_retry_and_before_rate():
    switch = full_switch()
    switch.update_config({9: {"port": 8}, 8: {"rate": 0xA}, 2: {"link_up": False}})

    # Pending source and source link down answer first
    switch.arrive(9, 3, 0xC)
    switch.arrive(9, 8, 0xA)
    switch.arrive(2, 2, 0xC)
    assert results(switch) == [(RETRY, 9, 0), (RETRY, 2, 0)]

    # Own port ahead of the rate of the other phy
    switch.allocate()
    switch.arrive(9, 8, 0xC)
    assert results(switch)[-2:] == [(ACCEPT, 9, 3), (allocator.BAD_DESTINATION, 9, 0)]


def test_update_moves_window_source_into_its_port():
    switch = full_switch()
    switch.arrive(1, 5, 0xC)
    switch.allocate()
    switch.arrive(6, 5, 0xC)
    switch.allocate()
    assert switch.pending_opens[6] in switch.window
    switch.update_config({6: {"port": 5}}, defer_queue=True)
    assert results(switch)[-1] == (allocator.BAD_DESTINATION, 6, 0)
    assert not switch.phys[6].pending and not switch.window


def test_update_moves_queued_source_into_its_port():
    switch = full_switch()
    switch.arrive(2, 5, 0xC)
    switch.allocate()
    switch.arrive(1, 5, 0xC, wait=50)
    switch.allocate()
    switch.loads_held = True
    switch.arrive(6, 5, 0xC, wait=10)
    assert switch.queues[5] == [switch.pending_opens[6]]
    switch.update_config({6: {"port": 5}}, defer_queue=True)
    assert switch.phys[6].pending
    assert switch.recheck_queue() == 1
    assert results(switch)[-1] == (allocator.BAD_DESTINATION, 6, 0)
    assert not switch.phys[6].pending and not switch.queues[5]


def test_update_with_source_link_down_is_a_retry():
    switch = full_switch()
    switch.arrive(2, 5, 0xC)
    switch.allocate()
    switch.arrive(6, 5, 0xC, wait=50)
    switch.allocate()
    switch.loads_held = True
    switch.arrive(7, 5, 0xC, wait=10)
    assert switch.pending_opens[6] in switch.window and switch.queues[5]
    switch.update_config({6: {"port": 5, "link_up": False}, 7: {"port": 5, "link_up": False}})
    assert results(switch)[1:] == [(RETRY, 6, 0), (RETRY, 7, 0)]


def test_queued_moved_source_gets_its_recheck_not_a_claim():
    switch = full_switch()
    switch.arrive(2, 5, 0xC)
    switch.allocate()
    switch.arrive(1, 5, 0xC, wait=50)
    switch.allocate()
    switch.loads_held = True
    switch.arrive(6, 5, 0xC, wait=10)
    switch.update_config({6: {"port": 5}}, defer_queue=True)
    assert switch.phys[6].pending

    # Phy 5 is connected and phy 6 is not yet ranked, so phy 1 waits
    rows, result = switch.allocate()
    assert not result.claims and switch.phys[1].pending
    assert switch.recheck_queue() == 1
    switch.loads_held = False
    switch.allocate()
    assert results(switch) == [(ACCEPT, 2, 5), (allocator.BAD_DESTINATION, 6, 0), (ACCEPT, 1, 6)]


def test_recheck_reaches_queued_open_at_load():
    switch = full_switch()
    switch.arrive(2, 3, 0xC)
    switch.load_window()
    switch.loads_held = True
    switch.arrive(6, 5, 0xC)
    switch.update_config({6: {"port": 5}}, defer_queue=True)
    switch.allocate()
    assert switch.phys[6].pending
    switch.loads_held = False
    switch.allocate()
    assert results(switch) == [(ACCEPT, 2, 3), (allocator.BAD_DESTINATION, 6, 0)]


def test_apb_reset_retries_every_pending_open():
    switch = full_switch()
    switch.update_config({6: {"port": 7}, 7: {"port": 6}})
    switch.arrive(0, 1, 0xC)
    switch.allocate()
    switch.arrive(6, 6, 0xC)
    switch.arrive(3, 1, 0xC)
    switch.arrive(4, 1, 0xC)
    switch.arrive(5, 1, 0xC)
    switch.load_window(limit=2)
    assert len(switch.window) == 2 and switch.queues[1]
    switch.apb_reset()
    assert sorted(results(switch)[1:]) == [(RETRY, 3, 0), (RETRY, 4, 0), (RETRY, 5, 0),
                                           (RETRY, 6, 0)]
    assert switch.phys[0].partner is None and not switch.pending_opens
    assert all(phy.port == number for number, phy in enumerate(switch.phys))


# Case file

def test_case_file_is_current():
    with open(CASES) as handle:
        committed = handle.read()
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "cases.txt")
        gen_allocator_cases.write(gen_allocator_cases.generate(200, 1), path)
        with open(path) as handle:
            fresh = handle.read()
    assert committed == fresh, "tests/cases/allocator_cases.txt is stale: run model/gen_allocator_cases.py"


def test_case_file_is_consistent():
    counts = {"case": 0, "grant": 0, "claim": 0}
    with open(CASES) as handle:
        lines = [line.split() for line in handle if not line.startswith("#")]
    case_claims = 0
    for fields in lines:
        counts[fields[0]] = counts.get(fields[0], 0) + 1
        if fields[0] == "grant":
            assert int(fields[3], 16) >> int(fields[2]) & 1, fields
        if fields[0] == "claim":
            case_claims += 1
            assert int(fields[3], 16) >> int(fields[2]) & 1, fields
        if fields[0] == "end":
            assert case_claims <= 1 and int(fields[3]) == case_claims, fields
            case_claims = 0
    assert counts["case"] == 200
    assert counts["phy"] == 16 * 200 and counts["row"] == 16 * 200
    print(f"  {counts['grant']} grants and {counts['claim']} claims in {counts['case']} cases")


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        print(f"running {name}")
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
