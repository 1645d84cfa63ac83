# ----------------------------------------------------------------------------
# test_schedule.py  Slot table, read pointers and TTC restarts
# ----------------------------------------------------------------------------

import pytest

from model.schedule import (BX_COUNT, LINKS, ORBIT_EDGES, SCHEDULE, SLOTS,
                            TTC_LATENCY, TimingCounters, first_half_slot,
                            read_pointer, redirect, second_half_slot,
                            slot_access, tag_mismatch)


# ----------------------------------------------------------------------------
# Slot table
# ----------------------------------------------------------------------------

def test_reads_and_writes_per_crossing():
    kinds = [slot.kind for slot in SCHEDULE]
    assert kinds.count("read") == 16
    assert kinds.count("write") == 12


def test_one_bank_per_read_slot_and_every_bank_once():
    banks = [slot.bank for slot in SCHEDULE if slot.kind == "read"]
    assert sorted(banks) == list(range(16))


def test_second_half_two_slots_after_first():
    for link in range(LINKS):
        first = SCHEDULE[first_half_slot(link)]
        second = SCHEDULE[second_half_slot(link)]
        assert (first.link, first.half, first.bank) == (link, 0, 2 * link)
        assert (second.link, second.half, second.bank) == \
            (link, 1, 2 * link + 1)
        assert second_half_slot(link) - first_half_slot(link) == 2


def test_write_slots_are_positions_4_to_6():
    for slot, access in enumerate(SCHEDULE):
        assert (access.kind == "write") == (slot % 7 >= 4)
    with pytest.raises(ValueError):
        slot_access(SLOTS)


# ----------------------------------------------------------------------------
# Read pointer and redirect
# ----------------------------------------------------------------------------

def test_read_pointer_window_and_wrap():
    assert read_pointer(10, 0, 0, 0) == (10, True, 10)
    assert read_pointer(5, 10, 0, 0) == (BX_COUNT - 5, False, 231)
    assert read_pointer(300, 40, 5, 0) == (255, True, 255)
    assert read_pointer(301, 40, 5, 0).in_window is False
    assert read_pointer(100, 90, 0, 250).row == (10 + 250) % 256
    assert read_pointer(3563, 3563, 0, 0) == (0, True, 0)


def test_redirect_arithmetic():
    # row 20 was read for index 20 and holds the frame of index 17
    assert tag_mismatch(17, 20, True)
    assert not tag_mismatch(17, 20, False)
    new_slip, row = redirect(20, 20, 17)
    assert new_slip == 3
    assert row == 23
    assert read_pointer(20, 0, 0, new_slip).row == row
    assert redirect(2, 1, 255) == (3, 4)


# ----------------------------------------------------------------------------
# Restart timing
# ----------------------------------------------------------------------------

def run(counters, edges, orbit=(), bx_reset=()):
    accesses = []
    for _ in range(edges):
        edge = counters.edge + 1
        accesses.append(counters.step(orbit=edge in orbit,
                                      bx_reset=edge in bx_reset))
    return accesses


def test_free_running_counters():
    accesses = run(TimingCounters(), 3 * SLOTS)
    assert [a.slot for a in accesses[:SLOTS]] == list(range(SLOTS))
    assert [a.bx for a in accesses[::SLOTS]] == [0, 1, 2]


def test_bx_reset_takes_effect_six_edges_later():
    counters = TimingCounters(bx_preset=77)
    accesses = run(counters, 200, bx_reset={50})
    assert TTC_LATENCY == 6
    restart = accesses[56]
    assert (restart.slot, restart.bx, restart.restarted) == (0, 77, True)
    assert accesses[55].slot == 55 % SLOTS
    assert (accesses[56 + 28 + 5].slot, accesses[56 + 28 + 5].bx) == (5, 78)
    assert counters.bx_resets == 1 and counters.slips == 0


def test_bx_wraps_to_zero():
    counters = TimingCounters(first_bx=BX_COUNT - 1)
    accesses = run(counters, SLOTS + 1)
    assert accesses[SLOTS].bx == 0


def test_bx_reset_wins_over_orbit_in_one_cycle():
    counters = TimingCounters(bx_preset=10)
    accesses = run(counters, 100, orbit={40}, bx_reset={40})
    assert counters.bx_resets == 1
    assert counters.slips == 0
    assert (accesses[46].slot, accesses[46].bx) == (0, 10)
    assert sum(a.restarted for a in accesses) == 1


def test_misplaced_orbit_is_a_slip():
    counters = TimingCounters()
    accesses = run(counters, 100, orbit={13})
    assert counters.slips == 1
    assert (accesses[19].slot, accesses[19].bx) == (0, 0)


def test_aligned_orbit_is_not_a_slip():
    # slot 0 of BX 0 comes back at edge ORBIT_EDGES; its marker is 6 earlier
    counters = TimingCounters()
    run(counters, ORBIT_EDGES + 10, orbit={ORBIT_EDGES - TTC_LATENCY})
    assert counters.slips == 0


def test_orbit_one_edge_early_is_a_slip():
    counters = TimingCounters()
    run(counters, ORBIT_EDGES + 10, orbit={ORBIT_EDGES - TTC_LATENCY - 1})
    assert counters.slips == 1


def test_orbit_projection_counts_pending_restart():
    # a marker two edges after a BX reset sees the restarted sequence
    counters = TimingCounters()
    run(counters, 100, bx_reset={30}, orbit={32})
    assert counters.slips == 1
    counters = TimingCounters()
    run(counters, ORBIT_EDGES + 40, bx_reset={30}, orbit={30 + ORBIT_EDGES})
    assert counters.slips == 0


# ----------------------------------------------------------------------------
# Review cases R5 and C4
# ----------------------------------------------------------------------------

def marker_edges(first, orbits):
    return {first + orbit * ORBIT_EDGES for orbit in range(orbits)}


def test_preset_10_over_three_orbits_counts_no_slip():
    # review case R5
    start = 1000
    counters = TimingCounters(bx_preset=10)
    markers = marker_edges(start, 4)
    seen = []
    for _ in range(start + 3 * ORBIT_EDGES + 20):
        edge = counters.edge + 1
        counters.step(orbit=edge in markers, bx_reset=edge == start)
        if edge in markers:
            seen.append(counters.projected(edge + TTC_LATENCY))
    assert counters.bx_resets == 1
    assert counters.slips == 0
    assert seen == [(0, 10)] * 4


def test_one_slip_then_correct_markers_count_nothing():
    # review case C4
    start = 12345
    counters = TimingCounters(bx_preset=0)
    markers = marker_edges(start, 4)
    slips = []
    for _ in range(start + 3 * ORBIT_EDGES + 20):
        edge = counters.edge + 1
        access = counters.step(orbit=edge in markers)
        if edge in markers:
            slips.append(counters.slips)
        if edge - TTC_LATENCY in markers:
            assert (access.slot, access.bx) == (0, 0)
    assert slips == [1, 1, 1, 1]


def test_moved_marker_after_slip_is_counted_again():
    start = 12345
    counters = TimingCounters()
    markers = {start, start + ORBIT_EDGES + 3}
    run(counters, start + ORBIT_EDGES + 20, orbit=markers)
    assert counters.slips == 2
