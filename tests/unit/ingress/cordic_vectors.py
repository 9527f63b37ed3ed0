#!/usr/bin/env python3
# ============================================================================
# cordic_vectors.py    Offset sums and angles for the CORDIC unit test
# ============================================================================
"""Usage: python3 tests/unit/ingress/cordic_vectors.py OUTDIR [seed]"""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))
from model import acquisition  # noqa: E402

LIMIT = 1 << 23


def main():
    out = pathlib.Path(sys.argv[1])
    rng = np.random.default_rng(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    pairs = [(LIMIT, LIMIT), (-LIMIT, -LIMIT), (LIMIT, -LIMIT), (-LIMIT, LIMIT), (0, 0), (-1, 0), (0, -1),
             (-LIMIT, 0), (1, 0), (0, 1)]
    pairs += [(int(a), int(b)) for a, b in rng.integers(-LIMIT, LIMIT + 1, (2000, 2))]
    pairs += [(int(a), int(b)) for a, b in rng.integers(-3000, 3000, (500, 2))]
    lines = []
    for real, imag in pairs:
        theta = acquisition.cordic_angle(real, imag) & 0xFFFF
        lines.append(((real & 0x1FFFFFF) << 41) | ((imag & 0x1FFFFFF) << 16) | theta)
    (out / "cordic_vectors.hex").write_text("%x\n" % len(lines) + "".join("%x\n" % v for v in lines))


if __name__ == "__main__":
    main()
