# ----------------------------------------------------------------------------
# schedule.py  Slot schedule, TTC restarts and read pointers
# ----------------------------------------------------------------------------
"""Edge numbering: the access of a slot is the core_clk edge at which the
SRAM samples its address.  TTC inputs are counted at the edge where their
input register samples them.
"""

from typing import NamedTuple

SLOTS = 28
GROUP_SLOTS = 7
LINKS = 8
BX_COUNT = 3564
WINDOW = 256
TTC_LATENCY = 6
ORBIT_EDGES = BX_COUNT * SLOTS


# ----------------------------------------------------------------------------
# Slot table
# ----------------------------------------------------------------------------

class Slot(NamedTuple):
    kind: str           # "read" or "write"
    link: int           # read slots only
    half: int           # 0 first half, 1 second half
    bank: int
    position: int       # place in the group of seven


def slot_access(slot):
    if not 0 <= slot < SLOTS:
        raise ValueError(f"slot {slot} out of range")
    group, position = divmod(slot, GROUP_SLOTS)
    if position >= 4:
        return Slot("write", -1, -1, -1, position)
    link = 2 * group + (position & 1)
    half = position >> 1
    return Slot("read", link, half, 2 * link + half, position)


SCHEDULE = tuple(slot_access(slot) for slot in range(SLOTS))


def first_half_slot(link):
    return GROUP_SLOTS * (link // 2) + (link & 1)


def second_half_slot(link):
    return first_half_slot(link) + 2


# ----------------------------------------------------------------------------
# Read pointer and redirect
# ----------------------------------------------------------------------------

class Pointer(NamedTuple):
    idx: int
    in_window: bool
    row: int


def read_pointer(bx, window_start, offset, slip):
    idx = (bx - window_start - offset) % BX_COUNT
    return Pointer(idx, idx < WINDOW, ((idx & 0xFF) + slip) % WINDOW)


def tag_mismatch(tag, idx, tag_check):
    return bool(tag_check) and tag != (idx & 0xFF)


def redirect(row, idx, tag):
    """Return (new slip, second-half row) after a tag mismatch."""
    new_slip = (row - tag) % WINDOW
    return new_slip, ((idx & 0xFF) + new_slip) % WINDOW


# ----------------------------------------------------------------------------
# Slot and BX counters
# ----------------------------------------------------------------------------

class Access(NamedTuple):
    edge: int
    slot: int
    bx: int
    epoch: int          # counts restarts that have taken effect
    restarted: bool     # first access of a restarted sequence


class TimingCounters:
    """Slot and BX counters with BX reset and orbit check.

    step() moves to the next edge, returns the access made there, and then
    samples the TTC inputs of that edge.
    """

    def __init__(self, bx_preset=0, first_bx=0):
        self.bx_preset = bx_preset
        self.edge = -1
        self.slot = SLOTS - 1
        self.bx = (first_bx - 1) % BX_COUNT
        self.epoch = 0
        self.pending = {}
        self.slips = 0
        self.bx_resets = 0

    @staticmethod
    def _advance(slot, bx):
        slot += 1
        if slot == SLOTS:
            return 0, (bx + 1) % BX_COUNT
        return slot, bx

    def projected(self, edge):
        """Slot and BX that the counters will access at a later edge,
        counting only restarts already sampled."""
        slot, bx = self.slot, self.bx
        for later in range(self.edge + 1, edge + 1):
            if later in self.pending:
                slot, bx = 0, self.pending[later]
            else:
                slot, bx = self._advance(slot, bx)
        return slot, bx

    def restart_pending(self, first_edge, last_edge):
        return any(first_edge <= edge <= last_edge for edge in self.pending)

    def step(self, orbit=False, bx_reset=False):
        self.edge += 1
        restarted = self.edge in self.pending
        if restarted:
            self.slot = 0
            self.bx = self.pending.pop(self.edge)
            self.epoch += 1
        else:
            self.slot, self.bx = self._advance(self.slot, self.bx)
        access = Access(self.edge, self.slot, self.bx, self.epoch, restarted)

        target = self.edge + TTC_LATENCY
        if bx_reset:
            self.pending[target] = self.bx_preset
            self.bx_resets += 1
        elif orbit:
            if self.projected(target) != (0, self.bx_preset):
                self.pending[target] = self.bx_preset
                self.slips += 1
        return access
