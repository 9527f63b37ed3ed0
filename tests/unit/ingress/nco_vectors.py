#!/usr/bin/env python3
# ============================================================================
# nco_vectors.py    Stimulus and expected outputs of the NCO unit test
# ============================================================================
"""Usage: python3 tests/unit/ingress/nco_vectors.py OUTDIR [seed]"""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))
from model import acquisition  # noqa: E402


def main():
    out = pathlib.Path(sys.argv[1])
    rng = np.random.default_rng(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    stimulus, expected = [], []
    count = 60000
    real = rng.integers(-32768, 32768, count)
    imag = rng.integers(-32768, 32768, count)
    # full-scale corners
    real[:8] = [-32768, 32767, -32768, 32767, 0, -32768, 32767, 1]
    imag[:8] = [-32768, -32768, 32767, 32767, -32768, 0, 0, -1]
    theta = int(rng.integers(-32768, 32768))
    reference = 0
    start = 0
    for n in range(count):
        if n % 7000 == 0:
            theta = int(rng.integers(-32768, 32768)) if n else 12345
            reference = n - acquisition.NCO_START
            start = n
        restart = n == start
        valid = rng.random() < 0.8
        first = valid and rng.random() < 0.05
        gap = int(rng.integers(0, 4)) if rng.random() < 0.3 else 0
        for _ in range(gap):
            stimulus.append((0 << 52) | ((theta & 0xFFFF) << 32))
        word = ((imag[n] & 0xFFFF) << 16) | (real[n] & 0xFFFF)
        stimulus.append((1 << 52) | (int(restart) << 51) | (int(valid) << 50) | (int(first) << 49)
                        | ((theta & 0xFFFF) << 32) | word)
        if valid:
            y_r, y_i = acquisition.derotate(real, imag, n, 1, reference, theta)
            value = ((int(y_i[0]) & 0xFFFF) << 16) | (int(y_r[0]) & 0xFFFF)
            peak = max(abs(int(y_r[0])), abs(int(y_i[0])))
            expected.append((peak << 33) | (int(first) << 32) | value)
    (out / "nco_stimulus.hex").write_text("%x\n" % len(stimulus) + "".join("%x\n" % v for v in stimulus))
    (out / "nco_expected.hex").write_text("%x\n" % len(expected) + "".join("%x\n" % v for v in expected))


if __name__ == "__main__":
    main()
