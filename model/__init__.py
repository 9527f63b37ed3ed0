# ============================================================================
# __init__.py    Reference model package of Concretion-RUPA
# ============================================================================
"""Bit-exact reference model, burst generator and test vectors of the block."""

import os

# Numerical libraries run with two threads at most on the build host
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "2")
