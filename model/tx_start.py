# ----------------------------------------------------------------------------
# tx_start.py  Frame start and drop rule
# ----------------------------------------------------------------------------
"""Word numbers count tx_clk edges at the frame select stage.  A frame is
visible at the first word at which the synchronized write pointer shows it,
and its natural start is the next word.  One frame is decided per word, so a
frame is decided no earlier than the word after the decision on the frame
before it, and that delay counts in its wait.
"""

from model.frame import FLAG_RESTART, FRAME_WORDS

STEADY_WAIT = 1


class TxStart:

    def __init__(self):
        self.resync = True
        self.last_start = None
        self.last_decision = None
        self.sent = 0
        self.dropped = 0

    def reset(self):
        """Transmit reset or FIFO clear."""
        self.resync = True
        self.last_start = None
        self.last_decision = None

    def offer(self, visible, flags):
        """Decide the frame at the FIFO head.  Returns its start word, or
        None when it is dropped."""
        if flags & FLAG_RESTART:
            self.resync = True

        # One decision per word
        decided = visible
        if self.last_decision is not None:
            decided = max(visible, self.last_decision + 1)

        natural = visible + 1
        start = decided + 1
        if self.last_start is not None:
            start = max(start, self.last_start + FRAME_WORDS)
        wait = start - natural

        # A frame is dropped at the first word at which its wait exceeds
        # the allowance, and the next frame is decided after that word.
        allowed = 0 if self.resync else STEADY_WAIT
        if wait > allowed:
            self.last_decision = max(decided, visible + allowed + 1)
            self.dropped += 1
            return None

        self.resync = False
        self.last_start = start
        self.last_decision = start - 1
        self.sent += 1
        return start
