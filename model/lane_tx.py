# ----------------------------------------------------------------------------
# lane_tx.py  Lane transmit words: framer, delay line, encoder
# ----------------------------------------------------------------------------

from model.enc8b10b import RD_NEGATIVE, encode_word
from model.frame import FRAME_WORDS, IDLE, build_frame
from model.word_delay import WordDelay


class LaneTransmit:
    """One word per tx_clk.  Frames are placed by their start word."""

    def __init__(self, depth, delay=0):
        self.depth = depth
        self.delay_line = WordDelay(depth, delay)
        self.rd = RD_NEGATIVE
        self.word = 0
        self.queue = {}
        self.busy_until = 0

    def reset(self, delay=0):
        """Transmit reset: idle output, empty line, RD negative."""
        self.delay_line = WordDelay(self.depth, delay)
        self.rd = RD_NEGATIVE
        self.queue.clear()
        self.busy_until = self.word

    def place(self, frame, start):
        if start < max(self.word, self.busy_until):
            raise AssertionError(f"frame at word {start} overlaps")
        for offset, word in enumerate(build_frame(*frame)):
            self.queue[start + offset] = word
        self.busy_until = start + FRAME_WORDS

    def step(self):
        """Return (framer word, line output word, 80-bit code word)."""
        framed = self.queue.pop(self.word, IDLE)
        sent = self.delay_line.step(framed)
        encoded, self.rd = encode_word(sent.data, sent.control, self.rd)
        self.word += 1
        return framed, sent, encoded
