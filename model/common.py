# ============================================================================
# common.py    Constants, rounding and word packing
# ============================================================================
"""Constants and small functions used by every model unit."""

import math

import numpy as np

# Grid and record sizes
ROWS = 149
ROW_UNALLOCATED = 148
SUM_MAX = (1 << 48) - 1
COUNT_MAX = 0xFFFF

# L-LTF values for k = -26 .. 26 (IEEE 802.11, legacy long training field)
LLTF = (1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1,
        0,
        1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1)


def lltf(k):
    return LLTF[k + 26]


def round_half_away(values):
    values = np.asarray(values, dtype=np.float64)
    fraction = np.abs(values) - np.floor(np.abs(values))
    # A table entry this close to .5 would depend on the libm rounding
    assert np.all(np.abs(fraction - 0.5) > 1e-6), "table value too close to a rounding tie"
    return (np.sign(values) * np.floor(np.abs(values) + 0.5)).astype(np.int64)


def round_half_away_scalar(value):
    assert abs(abs(value) - math.floor(abs(value)) - 0.5) > 1e-9
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def saturate16(values):
    return np.clip(values, -32768, 32767)


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def from_unsigned(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sample_word(real, imag):
    return (to_unsigned(int(imag), 16) << 16) | to_unsigned(int(real), 16)


def bits_to_int(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= (bit & 1) << index
    return value
