# ----------------------------------------------------------------------------
# tx_start.py  Frame start and drop rule
# ----------------------------------------------------------------------------
"""Word numbers count tx_clk edges at the frame select stage.  A frame is
visible at the first word at which the synchronized write pointer shows it,
and its natural start is the next word.
"""

from model.frame import FLAG_RESTART, FRAME_WORDS

STEADY_WAIT = 1


class TxStart:

    def __init__(self):
        self.resync = True
        self.last_start = None
        self.sent = 0
        self.dropped = 0

    def reset(self):
        """Transmit reset or FIFO clear."""
        self.resync = True
        self.last_start = None

    def offer(self, visible, flags):
        """Decide the frame at the FIFO head.  Returns its start word, or
        None when it is dropped."""
        if flags & FLAG_RESTART:
            self.resync = True

        natural = visible + 1
        start = natural
        if self.last_start is not None:
            start = max(natural, self.last_start + FRAME_WORDS)
        wait = start - natural

        allowed = 0 if self.resync else STEADY_WAIT
        if wait > allowed:
            self.dropped += 1
            return None

        self.resync = False
        self.last_start = start
        self.sent += 1
        return start
