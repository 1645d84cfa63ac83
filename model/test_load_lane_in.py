# ----------------------------------------------------------------------------
# test_load_lane_in.py  Load pairing and lane input pairing
# ----------------------------------------------------------------------------

import pytest

from model.frame import Frame
from model.lane_in import FIFO_FRAMES, LaneInput
from model.load_port import PAIR_TIMEOUT, Beat, LoadPort, Write


def first(link, index, data=1):
    return Beat(link, 0, index, data)


def second(link, index, data=2):
    return Beat(link, 1, index, data)


# ----------------------------------------------------------------------------
# Load port
# ----------------------------------------------------------------------------

def test_address_fields():
    beat = Beat.from_address(0b101_1_00010011, 9)
    assert beat == Beat(5, 1, 0x13, 9)
    assert beat.bank == 11


def test_pair_is_written_in_consecutive_write_slots():
    port = LoadPort()
    port.accept(0, first(3, 40))
    port.accept(1, second(3, 40))
    assert port.pairs == 1 and port.alone == 0
    assert port.write(6, False) is None
    assert port.write(4, False) == Write(6, 40, 1)
    assert port.write(5, False) == Write(7, 40, 2)
    assert port.write(6, False) is None


def test_pair_waits_when_a_restart_would_split_it():
    port = LoadPort()
    port.accept(0, first(1, 9))
    port.accept(1, second(1, 9))
    assert port.write(4, True) is None
    assert port.write(5, False) == Write(2, 9, 1)
    assert port.write(6, False) == Write(3, 9, 2)


def test_first_half_alone_when_next_beat_differs():
    port = LoadPort()
    port.accept(0, first(1, 9))
    port.accept(1, first(1, 10))
    port.accept(2, second(2, 10))
    assert (port.pairs, port.alone) == (0, 3)
    assert [port.write(4, False) for _ in range(3)] == \
        [Write(2, 9, 1), Write(2, 10, 1), Write(5, 10, 2)]


def test_first_half_alone_after_timeout():
    port = LoadPort()
    port.accept(0, first(0, 1))
    for edge in range(1, PAIR_TIMEOUT):
        port.tick(edge)
    assert port.alone == 0
    port.accept(PAIR_TIMEOUT, second(0, 1))
    assert port.pairs == 1

    port = LoadPort()
    port.accept(0, first(0, 1))
    for edge in range(1, PAIR_TIMEOUT + 1):
        port.tick(edge)
    assert port.alone == 1
    port.accept(PAIR_TIMEOUT + 1, second(0, 1))
    assert (port.pairs, port.alone) == (0, 2)


def test_lone_half_uses_any_write_slot():
    port = LoadPort()
    port.accept(0, second(4, 200))
    assert port.write(6, True) == Write(9, 200, 2)


def test_capacity_is_three_beats():
    port = LoadPort()
    port.accept(0, first(0, 0))
    port.accept(1, second(0, 0))
    assert port.ready()
    port.accept(2, first(0, 1))
    assert not port.ready()


def test_open_pair_check_fails_on_split():
    port = LoadPort()
    port.accept(0, first(0, 0))
    port.accept(1, second(0, 0))
    port.write(4, False)
    with pytest.raises(AssertionError):
        port.check_no_open_pair()


# ----------------------------------------------------------------------------
# Lane input
# ----------------------------------------------------------------------------

def test_lane_pairs_and_commits():
    lane = LaneInput()
    assert lane.receive(0, 11, 5, 0) is None
    assert lane.receive(1, 22, 5, 4) == Frame(5, 4, 11, 22)
    assert lane.committed == 1


def test_lane_drops_cut_and_orphan_halves():
    lane = LaneInput()
    lane.receive(1, 22, 5, 0)
    lane.receive(0, 11, 5, 0)
    lane.receive(0, 33, 6, 0)
    assert lane.receive(1, 44, 6, 0) == Frame(6, 0, 33, 44)
    assert (lane.orphans, lane.cut, lane.committed) == (1, 1, 1)


def test_lane_drops_pair_when_fifo_full():
    lane = LaneInput()
    for index in range(FIFO_FRAMES + 1):
        lane.receive(0, index, index, 0)
        lane.receive(1, index, index, 0)
    assert lane.committed == FIFO_FRAMES and lane.full_drops == 1
