.. ===========================================================================
.. r30_full_run.rst    Clock-side ECO steps, and a full run with them
.. ===========================================================================

r30 Clock-side ECO steps, and a full run with them
==================================================

r29 missed sign-off on hold alone: -6.53 ps at FF on two scan paths of
u_sig/u_demap, whose capture leaves arrive up to 59.3 ps after their launch
leaves once routed. The ECO stage, which changes only threshold-voltage
flavours, had found the launch register and its leaf clock buffer in RVT
already. The project's clock_skew check also failed on four SRAM leads.
r30 adds two steps to the ECO stage (flow/eco.tcl, commit 6ea353d), tries
them on r29's routed database, and then runs ``make signoff`` and ``make
views`` from an empty build folder.

The new steps
-------------

* Clock side of a hold path. Where the data side and the capture register
  cannot mend a path, the launch register's leaf clock buffer and the one
  above it go one flavour slower, and then the capture register's two go
  one flavour faster. A clock buffer moves every register below it, so each
  swap is guarded over all of them (an earlier clock keeps the setup of
  their inputs and the hold of their outputs, a later one the reverse, each
  at no less than the smaller of its value and the stage's guard), and over
  the design's hold TNS and worst setup. A buffer with a clock gate, a macro
  or any other cell below it is left; the tree builder's dummy-load
  inverters, whose outputs drive nothing, are skipped.
* SRAM leads. Each SRAM's lead over the registers on its pins is measured
  as the clock_skew check measures it (late rising arrivals at the slow
  corner, the constraints' late derate of 1.05 taken out). Where it lies
  outside 30 to 120 ps less a margin of 5 ps, the macro's own clock buffer,
  which clocks that macro alone, goes one flavour slower (lead too large)
  or faster (too small); the swap stays if the lead moves toward the window
  and the design's worst setup, worst hold and hold TNS do not get worse.

The stage logs each clock-side swap (FLW-0984, FLW-0986), each one undone
(FLW-0985), each buffer left for what hangs below it (FLW-0987) and each
buffer with no flavour left (FLW-0988).

Trial on r29's routed database
------------------------------

The stage ran on a copy of r29's ``5_route.odb`` in a build folder of its
own (12 threads, 4.2 minutes with the extraction), then the final stage
and the GDS, then ``signoff run signoff/rupa.toml --only
slack,electrical,clocks -j 6`` with its own output folder, and the
project's physical check. drc, lvs and the other groups were not run on
it. Its first two tries showed the clock steps leaving every buffer: the
tree builder hangs an inverter with no load (``clkload772``,
``INVx2_ASAP7_75t_L``) on most leaf and branch nets, which the first
version took for a sink it could not guard. The third try skips them.

The stage's table (flow's constraints, both corners, routed extraction)::

                                     before      after
    worst setup slack (ps)            40.91      40.91
    setup TNS (ps)                     0.00       0.00
    worst hold slack (ps)            -18.34       3.09
    hold TNS (ps)                   -142.89       0.00
    slew violators                        0          0
    capacitance violators                 0          0
    hold swaps (slower)                             36
    setup swaps (faster)                             0
    slew swaps (faster)                              0
    clock buffer swaps                              10
    SRAM clock buffer swaps                          5
    swaps undone                                     6
    SLVT share of cells (%)                       1.44

The clock-side swaps on r29's worst path, in the stage's order::

    [INFO FLW-0986] clkbuf_leaf_378_clk_regs to BUFx12_ASAP7_75t_R for u_sig/u_demap/estimate_ring[62][1]$_DFF_P_/SI: -9.30 to -6.48 ps
    [INFO FLW-0986] clkbuf_7_115__f_clk_regs to BUFx12_ASAP7_75t_R for u_sig/u_demap/estimate_ring[62][1]$_DFF_P_/SI: -6.48 to 0.64 ps
    [INFO FLW-0985] clkbuf_leaf_384_clk_regs to BUFx12_ASAP7_75t_SL for u_sig/u_demap/estimate_ring[62][1]$_DFF_P_/SI: hold TNS -88.74 to -89.40 ps, worst setup -1824.95 ps; undone
    [INFO FLW-0986] clkbuf_7_125__f_clk_regs to BUFx12_ASAP7_75t_SL for u_sig/u_demap/estimate_ring[62][1]$_DFF_P_/SI: 0.64 to 2.33 ps
    [INFO FLW-0986] clkbuf_leaf_384_clk_regs to BUFx12_ASAP7_75t_SL for u_sig/u_demap/estimate_ring[62][1]$_DFF_P_/SI: 2.28 to 6.38 ps

The undone swap read a worst setup of -1,824.95 ps in the session, the same
kind of stale reading as r28's after column (-1,827 ps): the timer's state
after some swaps is not what a fresh read of the same extraction gives. The
swap was taken again in the second round. The after column is timed on the
extraction read afresh, and sign-off agrees with it; a guard that read a
stale slack could still have refused a good swap or, in principle, kept a
bad one, which only the after column and sign-off would show.

Sign-off's three groups on the trial database::

    PASS  electrical   13 of 13 items passed, 333 s
    FAIL  slack        36 of 37 items passed, 334 s
            fail pending/hold/*: nothing fails under the pending row rupa:slack:hold/*: remove the row
    PASS  clocks       10 of 10 items passed, 528 s
    figures: period_ns=0.8333 setup_slack_ns=0.040914 hold_slack_ns=0.003091

Every timing item passed (hold +3.09 ps, setup +40.91 ps); the one failure
is the pending row for hold, which had nothing left to excuse, and which
commit a2be24d removes.

The lead step on the same database (the stage's table; the physical
check on the final extraction read the same leads to 0.1 ps):

=====================  ===========  ===========  ===============================
Macro                  r29 (ps)     Trial (ps)   Own clock buffer
=====================  ===========  ===========  ===============================
u_fft.u_buf0_m0        30.2         36.0         LVT to SLVT
u_fft.u_buf0_m1        41.5         41.5
u_fft.u_buf1_m0        122.4        112.8        LVT to RVT
u_fft.u_buf1_m1        144.2        134.5        LVT to RVT (slowest flavour)
u_grid.u_bank0..3      84.9-110.2   unchanged
u_ingress.u_history    121.1        110.4        LVT to RVT
u_power.u_alloc        24.3         30.3         LVT to SLVT
=====================  ===========  ===========  ===============================

One flavour moves a lead by 6 to 11 ps at SS. u_fft.u_buf1_m1 stays 14.8 ps
over the range, and clock_skew fails on it alone.

A weakness found on the way: 83 nets of the scan chains' delay buffers
(``scan_delay_N_<register>``, flow/scan_stitch.tcl) carry the register's
hierarchical name, with its dividers, in their own flat names. The ECO
session and the physical check, which read the database and the SPEF in
OpenROAD, cannot match them (STA-1648 and STA-1650, over 1,300 lines), so
those nets are timed there without parasitics. Sign-off reads the netlist
and its own extraction with no such warning. The physical check measures
clock arrivals only, which these nets do not carry; the ECO's hold and
setup on the scan paths through them rest on pin loads alone. Escaping the
divider in the SPEF did not help; renaming the buffers changes the flow's
netlist and was left for a later run.

Full run
--------

``make signoff`` started from an empty build folder in a worktree of its
own at commit 6ea353d at 21:50, on 12 threads. During placement, at 22:02,
the worktree moved to a2be24d, which differs from 6ea353d only in
signoff/pending (the hold row removed after the trial above); every stage
ran with the flow, constraints, RTL and sign-off configuration of both
commits, and sign-off read a2be24d's pending list. ``make views -o
build/rupa/final.gds`` followed in the same build folder.

The run repeats r29 up to the routed database: every stage's log from
synthesis to global route matches r29's line for line but for paths and
times, and routing ended with the same violations after each of its seven
passes and the same wire length. The global-route and routed databases are
not byte-identical to r29's; the ECO stage read the same figures from them
to the hundredth of a picosecond.

=================  ==========  ===========  ==================================================
Stage              Time        Peak memory  Outcome
=================  ==========  ===========  ==================================================
synthesis          269 s       1.2 GB       100,802 cells mapped
floorplan          121 s       1.3 GB
placement          978 s       2.4 GB       as r29: 511 fanout repairs, 140 port buffers moved
clock tree         572 s       2.8 GB       as r29: 6,995 hold buffers, setup +0.03 ps,
                                            hold +12.73 ps (placement parasitics)
global route       636 s       4.0 GB       no overflow; setup +27.14 ps
detailed route     2,280 s     38.4 GB      no marker after 7 passes (30,270, 3,142, 1,836,
                                            41, 3, 3, 0), 37.7 min in the router; 817,655 um
ECO                215 s       4.0 GB       the trial's table to the hundredth (above):
                                            hold -18.34 to +3.09 ps, setup +40.91 ps
final, GDS         70 s        1.0 GB
=================  ==========  ===========  ==================================================

From synthesis to GDS 5,141 s (1.43 h) on 12 threads.

Sign-off
--------

``signoff run signoff/rupa.toml --record -j 10`` (rtl last, 1,652 s)::

    SIGNOFF PASS rupa: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=========================  ==============================  ==============================
Item                       r29 (a33a60c)                   r30 (6ea353d, a2be24d)
=========================  ==============================  ==============================
setup, worst (SS)          +40.9 ps                        +40.9 ps (u_grid/u_bank0 read
                                                           into u_grid/write_word[29])
setup at TT, FF            +174.8 ps, +220.1 ps            +174.3 ps, +219.7 ps
hold, worst (FF)           -6.5 ps, two scan paths         +3.1 ps (u_sig/u_demap
                                                           estimate_ring[162][3] to
                                                           [161][3], D), both modes
hold at SS, TT             +25.4 ps, +10.6 ps              +20.7 ps, +10.6 ps
slew at SS, TT, FF         0 pins over, worst 289.7 ps     0 pins over, worst 289.7 ps
clock pin slew at TT       22.2 ps                         22.2 ps
port_skew at SS            32.0 ps (at most 41.7)          32.1 ps
static IR drop             VDD 0.85%, VSS 0.84%            VDD 0.85%, VSS 0.84%
power at TT                92.6 mW                         92.6 mW (clock network 20.9,
                                                           macros 37.9, leakage 1.4)
verdict                    SIGNOFF FAIL (slack)            SIGNOFF PASS
=========================  ==============================  ==============================

The other groups pass as on r29: bench 12 of 12 runs, coverage 98.5% of
lines and 98.35% of branches, mutants 93.3% and 85% (r20's five
survivors), gatesim 24 of 24, equiv, rtl (16,676 of 16,744 registers'
next states proved, the other 68 on 20,000 random cycles in 64 runs),
drc (0 violations on 186 of 928 windows), lvs, routing, ir, power,
electrical, clocks, size, structure, placement, macros, grid, crossings,
parasitics, corners, sdc, constrained, exceptions and goals.

Own checks
----------

``scripts/own_checks.sh``: four_state_reset, scan_shift (16 chains of
1,028 and 1,029), floorplan_routed and network_route (longest routed
network net 171.8 um, u_fft/u_network/net15262) pass; physical fails on
clock_skew alone::

    clock_skew          FAIL  global skew 123.5 ps, insertion 423.2 ps (extracted, final.spef)
                              u_fft.u_buf1_m1: leads its registers by +134.8 ps, planned 30 to 120

The leads of the other nine lie within 36.0 to 112.9 ps; port registers
s_axis and m_axis +11.6 ps from the mean (bound 43.3 ps); SLVT 1.7% of
110,893 cells; utilization 45.9% over the L. ``make signoff`` therefore
ends with the own checks' failure (4 passed, 1 failed) after sign-off's
PASS.

Views
-----

``make views -o build/rupa/final.gds`` ran after sign-off, in 6 minutes;
its check passes 68 of 68 items, and the max and min RC of the SPEF files
stay unchecked (one extraction corner)::

    PASS  lib ss   clock-to-output as the report      worst +14.87 ps at m_axis_tdata[45] late rise (tolerance 15.0 ps, scan_out 30.0 ps); beyond []
    PASS  lib ss   insertion delay as sign-off        415.0 ps with sign-off's port driver against sign-off's 415.4 ps (387.0 ps from the pin)
    PASS  lib ff   insertion delay as sign-off        257.5 ps with sign-off's port driver against sign-off's 257.7 ps (246.4 ps from the pin)
    PASS  lib tt   insertion delay as sign-off        314.3 ps with sign-off's port driver against sign-off's 314.6 ps (297.4 ps from the pin)
    PASS  netlist  masters and connections as the odb 382373 pin connections; 0 masters and 0 instances differ []

Against r29's views, the SS Liberty differs in 173 arcs. Three moved by
more than 0.13 ps: scan_in[13]'s setup and hold (12.1 and 12.7 ps; its
first flip-flop sits under a leaf that the ECO stage swapped) and the clk
pin's min_clock_tree_path (up to 11.1 ps later; the earliest clock pin of
the block is u_fft.u_buf1_m1's, 281.7 ps at SS on r29 in the physical
check, whose own clock buffer the ECO stage moved to RVT). The stream ports' arcs moved by 0.13 ps at
most (s_axis_tvalid setup at SS -38.8 to -38.7 ps). The integration notes'
figures and worked example are r30's.

Verdict
-------

r30 is signed off: SIGNOFF PASS with every sign-off group passing, from an
empty build folder, through the ECO stage, GDS and views. The project's own
clock_skew check still fails on one SRAM lead (u_fft.u_buf1_m1, 134.8 ps
against 30 to 120), which stands in signoff/pending with its attempts.
