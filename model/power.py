# ============================================================================
# power.py    Tone power, allocation walk and segment sums
# ============================================================================
"""Power stage of the block: tone power, entry pointer walk and grid updates."""

import numpy as np

from .common import COUNT_MAX, ROW_UNALLOCATED, SUM_MAX

TONES = 4096


def walk(entries, count=None):
    """Segments (first tone, end tone, row, entry, covered) of a table in tone order."""
    count = len(entries) if count is None else count
    segments = []
    pointer = 0
    previous = None
    for u in range(TONES):
        while pointer < count and not entries[pointer].start + entries[pointer].length > u:
            pointer += 1
        covered = pointer < count and entries[pointer].start <= u
        key = (pointer, covered)
        if key != previous:
            row = min(entries[pointer].station, ROW_UNALLOCATED) if covered else ROW_UNALLOCATED
            segments.append([u, u + 1, row, pointer, covered])
            previous = key
        else:
            segments[-1][1] = u + 1
    return [tuple(segment) for segment in segments]


def tone_power(tone_r, tone_i, exponent):
    power = np.asarray(tone_r, np.int64) ** 2 + np.asarray(tone_i, np.int64) ** 2
    shift = 2 * exponent
    limit = SUM_MAX >> shift if shift < 48 else 0
    saturated = power > limit
    return np.where(saturated, SUM_MAX, power << min(shift, 47)).astype(np.int64)


def segment_sums(power, segments):
    starts = np.array([segment[0] for segment in segments], dtype=np.int64)
    sums = np.add.reduceat(power, starts)
    return np.minimum(sums, SUM_MAX)


class Grid:
    """Grid entries of one burst: 149 rows by up to 6 bins."""

    def __init__(self, bins):
        self.bins = bins
        self.sums = [[0] * bins for _ in range(ROW_UNALLOCATED + 1)]
        self.counts = [[0] * bins for _ in range(ROW_UNALLOCATED + 1)]

    def symbol(self, power, segments, bin_index, updates=None):
        touched = set()
        for (first, end, row, entry, covered), total in zip(segments, segment_sums(power, segments)):
            total = int(total)
            is_first = row not in touched
            touched.add(row)
            self.sums[row][bin_index] = min(self.sums[row][bin_index] + total, SUM_MAX)
            if is_first:
                self.counts[row][bin_index] = min(self.counts[row][bin_index] + 1, COUNT_MAX)
            if updates is not None:
                updates.append((row, bin_index, total, int(is_first)))

    def words(self):
        return [(self.sums[row][b] << 16) | self.counts[row][b]
                for row in range(ROW_UNALLOCATED + 1) for b in range(self.bins)]
