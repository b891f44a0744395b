"""Capture writer and dropout map"""

from dataclasses import dataclass, field

import params


@dataclass
class Capture:
    words: list = field(default_factory=list)
    intervals: list = field(default_factory=list)
    overflow: bool = False
    restarts: int = 0
    done: bool = False

    def word_dropout(self):
        flags = [False] * len(self.words)
        for first, last in self.intervals:
            for w in range(first, last + 1):
                flags[w] = True
        return flags

    def samples(self):
        """Return the replay samples and their dropout flags."""
        samples = []
        flags = []
        for data, flagged in zip(self.words, self.word_dropout()):
            for i in range(16):
                byte = data >> (8 * i) & 0xFF
                samples.append(byte - 256 if byte & 0x80 else byte)
                flags.append(flagged)
        return samples, flags


def capture(stream, sector_words):
    """Take valid (data, start, dropout) words while armed."""
    result = Capture()
    started = False
    previous_flagged = False
    for data, start, dropout in stream:
        if result.done:
            break
        if start:
            if started:
                result.restarts += 1
            started = True
            result.words = []
            result.intervals = []
            result.overflow = False
            previous_flagged = False
        if not started:
            continue

        # record the word and its dropout interval
        w = len(result.words)
        result.words.append(data)
        if dropout:
            if previous_flagged:
                result.intervals[-1][1] = w
            elif len(result.intervals) < params.DROPOUT_INTERVALS:
                result.intervals.append([w, w])
            else:
                result.intervals[-1][1] = w
                result.overflow = True
        previous_flagged = bool(dropout)

        if len(result.words) == sector_words:
            result.done = True
    return result
