# ----------------------------------------------------------------------------
# word_delay.py  Word delay line and its change rules
# ----------------------------------------------------------------------------
"""The line holds unencoded words (64 data bits and 8 control flags) ahead
of the 8b/10b encoder.  A new delay is taken at an output frame boundary,
which is an output position whose word would be a header or an idle word.
"""

from collections import deque

from model.frame import IDLE, is_header, is_idle


def _boundary(word):
    return is_header(word) or is_idle(word)


class WordDelay:

    def __init__(self, depth, delay=0):
        if not 0 <= delay <= depth:
            raise ValueError("delay beyond the line depth")
        self.depth = depth
        self.delay = delay
        self.requested = delay
        self.history = deque([IDLE] * (depth + 1), maxlen=depth + 1)
        self.inserting = 0
        self.suppress = False
        self.replaced = 0
        self.changes = 0

    def request(self, delay):
        """A new delay from the transmit configuration."""
        self.requested = min(delay, self.depth)

    def step(self, word):
        """Take the framer word of this position and return the word sent."""
        self.history.appendleft(word)

        # inserted idle words keep the read position still
        if self.inserting:
            self.inserting -= 1
            return IDLE

        candidate = self.history[self.delay]
        if not _boundary(candidate):
            return IDLE if self.suppress else candidate
        self.suppress = False

        if self.requested == self.delay:
            return candidate
        old = self.delay
        new = self.requested
        self.delay = new
        self.changes += 1

        if new > old:
            self.inserting = new - old - 1
            return IDLE

        # a decrease skips the words history[old] .. history[new + 1]
        skipped = [self.history[age] for age in range(old, new, -1)]
        self.replaced += sum(1 for skipped_word in skipped
                             if is_header(skipped_word))
        candidate = self.history[new]
        if _boundary(candidate):
            return candidate
        self.suppress = True
        return IDLE
