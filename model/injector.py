# ----------------------------------------------------------------------------
# injector.py  Cycle-level top for short scenarios
# ----------------------------------------------------------------------------
"""Core side cycle by cycle (slots, memory, tag check, load port, lane
input), transmit side word by word on each lane's own clock.

Transmit timing uses the pipeline depths of the header latency budget, so
header latency figures from here are estimates.  The FIFO clear handshake is
reduced to an instant clear.
"""

from collections import deque
from dataclasses import dataclass, field
from fractions import Fraction

from model.frame import FLAG_OUTSIDE, FLAG_REALIGNED, FLAG_RESTART, Frame
from model.lane_in import LaneInput
from model.lane_tx import LaneTransmit
from model.load_port import LoadPort
from model.schedule import (LINKS, WINDOW, TimingCounters, read_pointer,
                            redirect, slot_access, tag_mismatch)
from model.tx_start import TxStart

BUNCH_HZ = 40.079e6
CORE_NS = 1e9 / (28 * BUNCH_HZ)
TX_PERIOD = Fraction(28, 10)
LANE_DELAY_EDGES = 4
SYNC_STAGES = 2
PIPELINE_WORDS = 3
BANKS = 16


@dataclass
class Config:
    play: bool = True
    load_enable: bool = True
    tag_check: bool = True
    window_start: int = 0
    bx_preset: int = 0
    offsets: tuple = (0,) * LINKS
    delays: tuple = (0,) * LINKS


@dataclass
class Sent:
    frame: Frame
    first_access: int
    start_word: int
    latency_ns: float


@dataclass
class LaneState:
    phase: Fraction
    period: Fraction
    lane_in: LaneInput = field(default_factory=LaneInput)
    starter: TxStart = field(default_factory=TxStart)
    transmit: LaneTransmit = None
    access_edges: deque = field(default_factory=deque)
    word: int = 0
    sync: list = field(default_factory=lambda: [0] * SYNC_STAGES)
    taken: int = 0
    sent: list = field(default_factory=list)
    encoded: list = field(default_factory=list)

    def edge_time(self, word):
        return self.phase + word * self.period


class Injector:

    def __init__(self, config, depth=10, first_bx=0, tx_periods=None,
                 tx_phases=None):
        self.config = config
        self.pending_config = None
        self.playing = False
        self.memory = [[0] * WINDOW for _ in range(BANKS)]
        self.timing = TimingCounters(config.bx_preset, first_bx)
        self.load = LoadPort()
        self.slip = [0] * LINKS
        self.loop = [None] * LINKS
        self.restart_flag = [False] * LINKS
        self.beats = {}
        self.edge = -1

        periods = tx_periods or [TX_PERIOD] * LINKS
        phases = tx_phases or [Fraction(lane, 9) for lane in range(LINKS)]
        self.lanes = []
        for lane in range(LINKS):
            state = LaneState(Fraction(phases[lane]), Fraction(periods[lane]))
            state.transmit = LaneTransmit(depth, config.delays[lane])
            self.lanes.append(state)

    # ------------------------------------------------------------------------
    # Configuration
    # ------------------------------------------------------------------------

    def set_config(self, config):
        """Taken at the next crossing boundary."""
        self.pending_config = config

    def _crossing_boundary(self):
        if self.pending_config is not None:
            old = self.config
            self.config = self.pending_config
            self.pending_config = None
            self.timing.bx_preset = self.config.bx_preset
            for lane, state in enumerate(self.lanes):
                if self.config.delays[lane] != old.delays[lane]:
                    state.transmit.delay_line.request(self.config.delays[lane])
        if self.config.play and not self.playing:
            self.restart_flag = [True] * LINKS
        self.playing = self.config.play

    # ------------------------------------------------------------------------
    # Core clock
    # ------------------------------------------------------------------------

    def ld_ready(self):
        return self.config.load_enable and self.load.ready()

    def core_step(self, orbit=False, bx_reset=False, load_beat=None):
        self.edge += 1
        access = self.timing.step(orbit, bx_reset)
        edge = access.edge

        if access.restarted:
            self.restart_flag = [True] * LINKS
        if access.slot == 0:
            self._crossing_boundary()

        if load_beat is not None:
            if not self.ld_ready():
                raise AssertionError("load beat while ld_ready is low")
            self.load.accept(edge, load_beat)
        else:
            self.load.tick(edge)

        slot = slot_access(access.slot)
        if slot.kind == "write":
            restart_next = self.timing.restart_pending(edge + 1, edge + 1)
            write = self.load.write(slot.position, restart_next)
            if write is not None:
                self.memory[write.bank][write.row] = write.data
        else:
            self.load.check_no_open_pair()
            if self.playing:
                self._read(access, slot)

        for lane, half, data, bx, flags, first_access in \
                self.beats.pop(edge, []):
            state = self.lanes[lane]
            frame = state.lane_in.receive(half, data, bx, flags)
            if frame is not None:
                state.access_edges.append(first_access)

        self._run_tx(edge)
        return access

    def _read(self, access, slot):
        link = slot.link
        config = self.config
        edge = access.edge

        if slot.half == 0:
            pointer = read_pointer(access.bx, config.window_start,
                                   config.offsets[link], self.slip[link])
            flags = FLAG_RESTART if self.restart_flag[link] else 0
            self.restart_flag[link] = False
            data = 0
            mismatch = False
            tag = 0
            if pointer.in_window:
                data = self.memory[2 * link][pointer.row]
                tag = data >> 248
                mismatch = tag_mismatch(tag, pointer.idx, config.tag_check)
                if mismatch:
                    flags |= FLAG_REALIGNED
            else:
                flags |= FLAG_OUTSIDE
            first_access = edge
            self.loop[link] = (access.epoch, edge, pointer, tag, mismatch,
                               flags)
        else:
            record = self.loop[link]
            self.loop[link] = None
            if record is None or record[0] != access.epoch or \
                    record[1] != edge - 2:
                return
            _, first_access, pointer, tag, mismatch, flags = record
            data = 0
            if pointer.in_window:
                row = pointer.row
                if mismatch:
                    self.slip[link], row = redirect(pointer.row, pointer.idx,
                                                    tag)
                data = self.memory[2 * link + 1][row]

        beat = (link, slot.half, data, access.bx, flags, first_access)
        self.beats.setdefault(edge + LANE_DELAY_EDGES, []).append(beat)

    # ------------------------------------------------------------------------
    # Transmit clocks
    # ------------------------------------------------------------------------

    def _run_tx(self, edge):
        # tx edges after this core edge and up to the next one
        for state in self.lanes:
            while state.edge_time(state.word) <= edge + 1:
                self._tx_step(state)

    def _tx_step(self, state):
        # every commit so far was made strictly before this tx edge
        word = state.word
        state.sync = [state.lane_in.committed] + state.sync[:-1]
        visible = state.sync[-1]

        while state.taken < visible:
            frame = state.lane_in.pop()
            first_access = state.access_edges.popleft()
            state.taken += 1
            start = state.starter.offer(word, frame.flags)
            if start is None:
                continue
            state.transmit.place(frame, start)
            header_time = state.edge_time(start + PIPELINE_WORDS)
            latency = float(header_time - first_access) * CORE_NS
            state.sent.append(Sent(frame, first_access, start, latency))

        _, _, encoded = state.transmit.step()
        state.encoded.append(encoded)
        state.word += 1

    # ------------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------------

    def tx_reset(self, lane):
        """Transmit reset of one lane, with its FIFO clear done at once.
        The frame on the wire is cut and the line restarts from idle."""
        state = self.lanes[lane]
        state.lane_in.reset()
        state.access_edges.clear()
        state.taken = state.lane_in.committed
        state.sync = [state.taken] * SYNC_STAGES
        state.starter.reset()
        state.transmit.reset(self.config.delays[lane])
        return len(state.encoded)

    def load_frame(self, link, index, first, second):
        """Back-door memory fill for scenarios that do not use the port."""
        self.memory[2 * link][index] = first
        self.memory[2 * link + 1][index] = second
