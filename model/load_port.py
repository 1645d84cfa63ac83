# ----------------------------------------------------------------------------
# load_port.py  Load beats, pairing and write slot use
# ----------------------------------------------------------------------------
"""Beats are turned into write jobs in arrival order.  A job is a pair
(first and second half of one link and index, written in two consecutive
write slots of one group) or a half written alone.

Cycle timing of ld_ready is not modelled exactly.  The outcome (which rows
are written, in which order, and that a pair is never split by a read of its
link or by a restart) is.
"""

from collections import deque
from typing import NamedTuple

PAIR_TIMEOUT = 28
CAPACITY = 3


class Beat(NamedTuple):
    link: int
    half: int
    index: int
    data: int

    @classmethod
    def from_address(cls, address, data):
        return cls(address >> 9 & 0x7, address >> 8 & 0x1, address & 0xFF,
                   data)

    @property
    def bank(self):
        return 2 * self.link + self.half


class Write(NamedTuple):
    bank: int
    row: int
    data: int


class LoadPort:

    def __init__(self):
        self.held = None
        self.held_edge = 0
        self.jobs = deque()
        self.second_write = None
        self.pairs = 0
        self.alone = 0

    def buffered(self):
        count = sum(len(job) for job in self.jobs)
        count += self.held is not None
        count += self.second_write is not None
        return count

    def ready(self):
        return self.buffered() < CAPACITY

    def _lone(self, beat):
        self.jobs.append((beat,))
        self.alone += 1

    def accept(self, edge, beat):
        """A beat transferred at this edge."""
        if self.held is not None:
            first = self.held
            self.held = None
            if (beat.half == 1 and beat.link == first.link and
                    beat.index == first.index):
                self.jobs.append((first, beat))
                self.pairs += 1
                return
            self._lone(first)

        if beat.half == 0:
            self.held = beat
            self.held_edge = edge
        else:
            self._lone(beat)

    def tick(self, edge):
        """End of an edge with no beat: a first half waits 28 edges."""
        if self.held is not None and edge - self.held_edge >= PAIR_TIMEOUT:
            self._lone(self.held)
            self.held = None

    def write(self, position, restart_next):
        """Write for a write slot at group position 4, 5 or 6.

        restart_next says that a restart takes effect at the next edge, so
        the next edge is not this group's next write slot.
        """
        if self.second_write is not None:
            beat = self.second_write
            self.second_write = None
            return Write(beat.bank, beat.index, beat.data)

        if not self.jobs:
            return None
        job = self.jobs[0]
        if len(job) == 2:
            if position == 6 or restart_next:
                return None
            self.second_write = job[1]
        self.jobs.popleft()
        beat = job[0]
        return Write(beat.bank, beat.index, beat.data)

    def check_no_open_pair(self):
        """Called at every slot that is not a write slot."""
        if self.second_write is not None:
            raise AssertionError("pair split by a slot that is not a write")
