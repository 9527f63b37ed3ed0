#!/usr/bin/env python3
# ============================================================================
# correlator_vectors.py    Stimulus and expected outputs of the correlator test
# ============================================================================
"""Usage: python3 tests/unit/ingress/correlator_vectors.py OUTDIR [seed]"""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))
from model import acquisition  # noqa: E402

THRESHOLD = 5
POWER_MIN = 1024


def reduced(values, n):
    return int(values[n] >> 8) & 0xFF if n >= 0 else 0


def main():
    out = pathlib.Path(sys.argv[1])
    rng = np.random.default_rng(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    count = 40000
    # bursts of correlated samples on noise, with full-scale stretches
    period = rng.integers(-32768, 32768, (2, 256))
    real = rng.integers(-600, 600, count)
    imag = rng.integers(-600, 600, count)
    for start in (3000, 15000, 27000):
        for n in range(start, start + 6000):
            real[n] = period[0][n % 256] + rng.integers(-2000, 2000)
            imag[n] = period[1][n % 256] + rng.integers(-2000, 2000)
    real[9000:10000] = -32768
    imag[9000:10000] = -32768
    real = np.clip(real, -32768, 32767)
    imag = np.clip(imag, -32768, 32767)

    correlator = acquisition.Correlator(real, imag)
    cond = correlator.cond(0, count, THRESHOLD, POWER_MIN)
    windows = [(1000, 1255), (8800, 9055), (20000, 20255)]

    stimulus, expected, offsets = [], [], []
    for n in range(count):
        window = any(first <= n <= last for first, last in windows)
        first = any(n == w[0] for w in windows)
        last = any(n == w[1] for w in windows)
        gap = 1 if window else (int(rng.integers(0, 3)) if rng.random() < 0.2 else 0)
        marker = rng.random() < 0.01
        word = (reduced(imag, n) << 8 | reduced(real, n)) << 48
        word |= (reduced(imag, n - 256) << 8 | reduced(real, n - 256)) << 32
        word |= (reduced(imag, n - 512) << 8 | reduced(real, n - 512)) << 16
        word |= (reduced(imag, n - 1024) << 8 | reduced(real, n - 1024))
        flags = (1 << 4) | (int(window) << 3) | (int(first) << 2) | (int(last) << 1) | int(marker)
        stimulus.append((flags << 64) | word)
        stimulus += [0] * gap
        expected.append((int(cond[n]) << 1) | int(marker))
        if last:
            k = np.arange(n - 255, n + 1)
            lag = k - 1024
            rr, ri = correlator.reduced_real, correlator.reduced_imag
            lag_r = np.where(lag >= 0, rr[np.maximum(lag, 0)], 0)
            lag_i = np.where(lag >= 0, ri[np.maximum(lag, 0)], 0)
            f_real = int(np.sum(rr[k] * lag_r + ri[k] * lag_i))
            f_imag = int(np.sum(ri[k] * lag_r - rr[k] * lag_i))
            offsets.append(((f_real & 0x1FFFFFF) << 25) | (f_imag & 0x1FFFFFF))
    header = (THRESHOLD << 76) | (POWER_MIN << 52) | (count << 32) | len(stimulus)
    (out / "correlator_stimulus.hex").write_text("%x\n" % header + "".join("%x\n" % v for v in stimulus))
    (out / "correlator_expected.hex").write_text("".join("%x\n" % v for v in expected))
    (out / "correlator_offset.hex").write_text("".join("%x\n" % v for v in offsets))
    print("condition true on %d of %d samples" % (int(cond.sum()), count))


if __name__ == "__main__":
    main()
