# ============================================================================
# acquisition.py    Correlation, detection, CFO, CORDIC and NCO
# ============================================================================
"""Acquisition unit of the block: burst timing, frequency offset and derotation."""

import math

import numpy as np

from .common import round_half_away, round_half_away_scalar, saturate16

WINDOW = 256
DETECT_RUN = 128
PLATEAU_LIMIT = 3000
FALL_OFFSET = 97
NCO_START = 1400

# window offsets from R, points and tag kind
LEGACY_WINDOWS = (
    ("LTF", 1472, 1024, 0),
    ("LSIG", 2752, 1024, 1),
    ("RLSIG", 4032, 1024, 2),
    ("SIG1", 5312, 1024, 3),
    ("SIG2", 6592, 1024, 4),
)
DATA_OFFSET = 7872
DATA_PERIOD = 4352
LSIG_END = 3840
SYMBOL_4US = 1280

CORDIC_STEPS = 16
CORDIC_ANGLES = tuple(round_half_away_scalar(65536 * math.atan(2.0 ** -i) / (2 * math.pi))
                      for i in range(CORDIC_STEPS))

_phase = 2 * np.pi * np.arange(1024) / 1024
COS_TABLE = round_half_away(32767 * np.cos(_phase))
SIN_TABLE = round_half_away(32767 * np.sin(_phase))


# ----------------------------------------------------------------------------
# Running correlation
# ----------------------------------------------------------------------------
class Correlator:
    """C(n), P(n) and m(n) for every sample of a stream."""

    def __init__(self, real, imag):
        self.real = np.asarray(real, dtype=np.int64)
        self.imag = np.asarray(imag, dtype=np.int64)
        self.count = len(self.real)
        self.reduced_real = self.real >> 8
        self.reduced_imag = self.imag >> 8

        rr, ri = self.reduced_real, self.reduced_imag
        lag_r = np.concatenate([np.zeros(WINDOW, np.int64), rr[:-WINDOW]])[:self.count]
        lag_i = np.concatenate([np.zeros(WINDOW, np.int64), ri[:-WINDOW]])[:self.count]
        product_r = rr * lag_r + ri * lag_i
        product_i = ri * lag_r - rr * lag_i
        energy = rr * rr + ri * ri
        self.corr_real = self._running(product_r)
        self.corr_imag = self._running(product_i)
        self.power = self._running(energy)

        abs_r = np.abs(self.corr_real)
        abs_i = np.abs(self.corr_imag)
        self.metric = np.maximum(abs_r, abs_i) + (np.minimum(abs_r, abs_i) >> 1)

    def _running(self, values):
        total = np.cumsum(values)
        shifted = np.concatenate([np.zeros(WINDOW, np.int64), total[:-WINDOW]])[:self.count]
        return total - shifted

    def cond(self, first, stop, threshold, power_min):
        metric = self.metric[first:stop]
        power = self.power[first:stop]
        return (8 * metric >= threshold * power) & (power >= power_min)

    def cfo_sum(self, reference):
        rr, ri = self.reduced_real, self.reduced_imag
        k = np.arange(reference + 1088, reference + 1344)
        lag = k - 1024
        lag_r = np.where(lag >= 0, rr[np.maximum(lag, 0)], 0)
        lag_i = np.where(lag >= 0, ri[np.maximum(lag, 0)], 0)
        real = int(np.sum(rr[k] * lag_r + ri[k] * lag_i))
        imag = int(np.sum(ri[k] * lag_r - rr[k] * lag_i))
        return real, imag


# ----------------------------------------------------------------------------
# Detection
# ----------------------------------------------------------------------------
class Detector:
    """Search condition with the written registers in force at each sample."""

    def __init__(self, correlator, register_changes):
        self.correlator = correlator
        count = correlator.count
        cond = np.zeros(count, dtype=bool)
        for index, (position, settings) in enumerate(register_changes):
            stop = register_changes[index + 1][0] if index + 1 < len(register_changes) else count
            first, stop = min(position, count), min(stop, count)
            if stop > first and settings.enable:
                cond[first:stop] = correlator.cond(first, stop, settings.threshold, settings.power_min)
        run_total = np.cumsum(cond.astype(np.int64))
        shifted = np.concatenate([np.zeros(DETECT_RUN, np.int64), run_total[:-DETECT_RUN]])[:count]
        self.full_runs = np.flatnonzero(run_total - shifted == DETECT_RUN)

    def next_detection(self, search_start):
        """First sample at which z reaches 128 counting from search_start."""
        index = np.searchsorted(self.full_runs, search_start + DETECT_RUN - 1)
        return int(self.full_runs[index]) if index < len(self.full_runs) else None

    def fall(self, detection, settings):
        """n_fall, or None if the plateau outlasts the limit, or -1 if the stream ends first."""
        first = detection + 1
        stop = min(detection + PLATEAU_LIMIT + 1, self.correlator.count)
        cond = self.correlator.cond(first, stop, settings.threshold, settings.power_min)
        false = np.flatnonzero(~cond)
        if len(false):
            return first + int(false[0])
        return None if stop == detection + PLATEAU_LIMIT + 1 else -1


# ----------------------------------------------------------------------------
# CORDIC and NCO
# ----------------------------------------------------------------------------
def cordic_angle(real, imag):
    assert -(1 << 27) <= real < (1 << 27) and -(1 << 27) <= imag < (1 << 27)
    x, y, z = real, imag, 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
    z &= 0xFFFF
    return z - 65536 if z >= 32768 else z


def derotate(real, imag, first, count, reference, theta):
    """Derotated samples y(n), n = first .. first + count - 1."""
    n = np.arange(first, first + count, dtype=np.int64)
    assert first >= reference + NCO_START
    phase = np.mod((n - (reference + NCO_START)) * theta, 1 << 26)
    index = phase >> 16
    c = COS_TABLE[index]
    s = SIN_TABLE[index]
    x_r = np.asarray(real[first:first + count], dtype=np.int64)
    x_i = np.asarray(imag[first:first + count], dtype=np.int64)
    y_r = saturate16((x_r * c + x_i * s + 16384) >> 15)
    y_i = saturate16((x_i * c - x_r * s + 16384) >> 15)
    return y_r, y_i


# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------
def symbol_count(length, skip):
    body = SYMBOL_4US * -(-(length + 3) // 3)
    return max(0, (body - LSIG_END - skip) // DATA_PERIOD) & 0xFFFF


def burst_end(reference, length):
    return reference + LSIG_END + SYMBOL_4US * -(-(length + 3) // 3)


def data_start(reference, skip, symbol):
    return reference + DATA_OFFSET + skip + DATA_PERIOD * symbol
