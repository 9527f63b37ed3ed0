# ============================================================================
# fft.py    Radix-4 DIF transform with block floating point
# ============================================================================
"""Bit-exact 1024- and 4096-point transform of the FFT engine."""

import numpy as np

from .common import round_half_away

PASSES = {1024: 5, 4096: 6}
TWIDDLE_BITS = 14

_twiddles = {}
_reversal = {}


def twiddle_table(size):
    if size not in _twiddles:
        angle = 2 * np.pi * np.arange(size) / size
        _twiddles[size] = (round_half_away(16384 * np.cos(angle)),
                           -round_half_away(16384 * np.sin(angle)))
    return _twiddles[size]


def digit_reverse(size):
    if size not in _reversal:
        k = np.arange(size)
        reverse = np.zeros(size, dtype=np.int64)
        for digit in range(PASSES[size]):
            reverse = reverse * 4 + ((k >> (2 * digit)) & 3)
        _reversal[size] = reverse
    return _reversal[size]


def pass_shift(peak):
    if peak < 4096:
        return 0
    if peak < 8192:
        return 1
    if peak < 16384:
        return 2
    return 3


def round_half_even(values, bits):
    quotient = values >> bits
    remainder = values & ((1 << bits) - 1)
    half = 1 << (bits - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up


def butterfly_inputs(real, imag, quarter):
    """a, bb, c, d of every butterfly of a pass, shaped (blocks, quarter)."""
    r = real.reshape(-1, 4, quarter)
    i = imag.reshape(-1, 4, quarter)
    return [(r[:, m, :], i[:, m, :]) for m in range(4)]


def transform(real, imag, record=None):
    """Pass-by-pass transform; returns the buffer (digit-reversed bins) and the shifts."""
    size = len(real)
    passes = PASSES[size]
    cos_w, sin_w = twiddle_table(size)
    v_r = np.asarray(real, dtype=np.int64).copy()
    v_i = np.asarray(imag, dtype=np.int64).copy()
    shifts = []
    for p in range(passes):
        peak = int(max(np.abs(v_r).max(), np.abs(v_i).max()))
        shift = pass_shift(peak)
        shifts.append(shift)
        quarter = size >> (2 * (p + 1))
        (a_r, a_i), (b_r, b_i), (c_r, c_i), (d_r, d_i) = butterfly_inputs(v_r, v_i, quarter)

        # radix-4 sums
        z = ((a_r + b_r + c_r + d_r, a_i + b_i + c_i + d_i),
             (a_r + b_i - c_r - d_i, a_i - b_r - c_i + d_r),
             (a_r - b_r + c_r - d_r, a_i - b_i + c_i - d_i),
             (a_r - b_i - c_r + d_i, a_i + b_r - c_i - d_r))

        # twiddle products and rounding
        j = np.arange(quarter)
        out_r = np.empty((size // (4 * quarter), 4, quarter), dtype=np.int64)
        out_i = np.empty_like(out_r)
        for m in range(4):
            exponent = m * j * (4 ** p)
            w_r, w_i = cos_w[exponent], sin_w[exponent]
            z_r, z_i = z[m]
            out_r[:, m, :] = round_half_even(z_r * w_r - z_i * w_i, TWIDDLE_BITS + shift)
            out_i[:, m, :] = round_half_even(z_r * w_i + z_i * w_r, TWIDDLE_BITS + shift)
        v_r = out_r.reshape(size)
        v_i = out_i.reshape(size)
        assert v_r.min() >= -32768 and v_r.max() <= 32767 and v_i.min() >= -32768 and v_i.max() <= 32767
        if record is not None:
            record.append((peak, shift))
    return v_r, v_i, shifts


def readout(v_r, v_i):
    """Tones in readout order u = 0 .. N-1 (tone index t = u - N/2)."""
    size = len(v_r)
    u = np.arange(size)
    position = digit_reverse(size)[(u - size // 2) % size]
    return v_r[position], v_i[position]


def symbol(real, imag, record=None):
    """Transform a window; returns tones in readout order, the shifts and the exponent."""
    v_r, v_i, shifts = transform(real, imag, record)
    t_r, t_i = readout(v_r, v_i)
    return t_r, t_i, shifts, sum(shifts)
