.. ===========================================================================
.. r07_clock_tree_trial.rst    Clock tree and global route trials on r05
.. ===========================================================================

r07 Clock tree and global route trials
======================================

Two further runs took the netlist of r05 (LANES = 2, before the handshake
restructuring of r06) through clock tree and global route on 6 threads. They
used the committed flow plus two script changes that are not in this
repository's history yet: pins placed fully inside the die (in r05 they
straddled the edge, and global route warned GRT-0036 on 72 of them) and a
cleanup of the chain stitching. Their figures therefore belong to no commit.

The table compares them with r05.

=====================================  =========  =========  =========
Figure                                 r05        trial 1    trial 2
=====================================  =========  =========  =========
hub density setting                    none       65%        65%
placed WNS at SS (ps)                  -72.2      -52.5      -41.7
global-route WNS at SS (ps)            n/a        -33.2      -72.0
global-route TNS at SS (ns)            n/a        -0.125     -0.086
hold at FF after repair (ps)           n/a        -2.3       +9.1
overflow                               0          0          0
SLVT share at global route             n/a        n/a        1.0%
=====================================  =========  =========  =========

Trial 2 took 415 s for synthesis, 1,787 s for placement, 914 s for the clock
tree and 2,017 s for global route.

Diagnosis
---------

The hub density setting took the write network into buffer 0 from -72 ps to
-5.5 ps. After the clock tree the worst path of trial 2 is the enable of the
power stage's clock gate: it launches at 511 ps of clock latency and is captured
at the gate's own clock pin at 173 ps, which costs it about 340 ps. Register
latency at SS spreads from 470 to 718 ps, and the SRAM clock pins land at 495 to
684 ps, so the macros trail their registers instead of leading them by the
planned 60 ps. Hold repair inserted 6,800 to 8,400 buffers.

Fix for the next run: place the clock gates near the root and balance the tree
around them, register the gate enables one level earlier, and hang the macro
clock pins on an earlier tap of the tree. Timing repair covered only the worst
30% of failing endpoints, so the TNS figures are not fully repaired.

Not run: detailed routing, DRC, LVS, power and IR drop.
