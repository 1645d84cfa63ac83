# ----------------------------------------------------------------------------
# lane_in.py  Lane input pairing and FIFO commit
# ----------------------------------------------------------------------------

from collections import deque

from model.frame import Frame

FIFO_FRAMES = 4


class LaneInput:
    """Core side of one lane.  Frames leave through pop() on the tx side."""

    def __init__(self):
        self.held = None
        self.fifo = deque()
        self.stopped = False
        self.committed = 0
        self.cut = 0
        self.orphans = 0
        self.full_drops = 0
        self.stopped_drops = 0

    def receive(self, half, data, bx, flags):
        """One valid beat from the input register.  Returns the frame
        committed by it, or None."""
        if half == 0:
            if self.held is not None:
                self.cut += 1
            self.held = data
            return None

        if self.held is None:
            self.orphans += 1
            return None
        first = self.held
        self.held = None

        if self.stopped:
            self.stopped_drops += 1
            return None
        if len(self.fifo) >= FIFO_FRAMES:
            self.full_drops += 1
            return None
        frame = Frame(bx, flags, first, data)
        self.fifo.append(frame)
        self.committed += 1
        return frame

    def pop(self):
        return self.fifo.popleft()

    def reset(self):
        self.held = None
        self.fifo.clear()
