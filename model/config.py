# Detector configuration

from dataclasses import dataclass

import numpy as np

SEQUENCES = 8
UPPER = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


def half(value):
    return value & 0xFFFF


@dataclass(frozen=True)
class Config:
    seeds: tuple
    diagonal: tuple
    upper: tuple
    drift: int
    thresh: int

    def __post_init__(self):
        if len(self.seeds) != SEQUENCES or len(self.diagonal) != 4 or len(self.upper) != 6:
            raise ValueError("configuration needs 8 seeds, 4 diagonal and 6 upper entries")
        for seed in self.seeds:
            if seed & ~0x03FF03FF:
                raise ValueError(f"seed {seed:#x} sets bits outside [25:16] and [9:0]")
        parts = list(self.diagonal) + [part for entry in self.upper for part in entry]
        if any(not -32768 <= part <= 32767 for part in parts):
            raise ValueError("W entries are 16-bit signed")
        if not (0 <= self.drift < 1 << 32 and 0 <= self.thresh < 1 << 32):
            raise ValueError("DRIFT and THRESH are 32-bit unsigned")

    def register_words(self):
        words = list(self.seeds)
        words += [half(entry) for entry in self.diagonal]
        words += [(half(im) << 16) | half(re) for re, im in self.upper]
        words += [self.drift, self.thresh]
        return words

    def matrix(self):
        w_re = np.zeros((4, 4), dtype=np.int64)
        w_im = np.zeros((4, 4), dtype=np.int64)
        for i, entry in enumerate(self.diagonal):
            w_re[i, i] = entry

        # Fill the lower triangle with conjugates
        for (i, j), (re, im) in zip(UPPER, self.upper):
            w_re[i, j] = re
            w_im[i, j] = im
            w_re[j, i] = re
            w_im[j, i] = -im
        return w_re, w_im
