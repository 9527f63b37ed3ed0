.. ===========================================================================
.. r29_full_run.rst    Full run with r28's fixes, from an empty build folder
.. ===========================================================================

r29 Full run with r28's fixes, from an empty build folder
=========================================================

r29 ran ``make signoff`` and then ``make views -o build/rupa/final.gds``
from an empty build folder, in a worktree of its own, on 12 threads. It
carries the fixes for r28's sign-off misses (runs/r28_full_run.rst): a
fanout bound of 40 for the resizer after placement (flow/fanout.tcl),
registers moved off trunk clock nets (flow/cts_repair.tcl), a hold margin
of 15 ps instead of 10, port buffers brought to their pins before
legalization (flow/port_buffers.tcl), and the ECO table's after column
timed on parasitics read afresh.

Commits
-------

The run started at commit c7e3168 at 17:56. Synthesis and floorplan ran
there; placement was stopped in global placement at 18:10, the worktree
moved to a33a60c, which adds flow/port_buffers.tcl (a placement input) and
r28's record, and ``make signoff`` started again at 18:13. Synthesis and
floorplan were not redone, since their input stamps are the same at both
commits; every stage from placement on ran at a33a60c. The flow, the
constraints and the sign-off configuration of every later commit up to the
one that adds this record are those of a33a60c (the later commits change
documents, the run records, the pending list and the picture script's
width).

Stages
------

=================  ==========  ===========  ==================================================
Stage              Time        Peak memory  Outcome
=================  ==========  ===========  ==================================================
synthesis          257 s       1.2 GB       100,802 cells mapped
floorplan          116 s       1.3 GB
placement          996 s       2.4 GB       fanout bound: 511 nets over 40 loads repaired
                                            (1,011 buffers in 575 nets); 140 port buffers
                                            moved to their pins (farthest 139.6 um,
                                            scan_out[15])
clock tree         578 s       2.8 GB       2 registers moved off trunk nets
                                            (u_config/table_data[8], 56.0 um from its
                                            driver, and u_power/square_rows[0][3], 94.9 um);
                                            6,995 hold buffers (r28: 2,476 at a 10 ps margin);
                                            setup +0.03 ps, hold +12.73 ps (placement
                                            parasitics)
global route       775 s       4.0 GB       no overflow (17.04%), 994,073 um; 1,858 setup
                                            endpoints repaired, 178 hold buffers; setup
                                            +27.14 ps
detailed route     2,503 s     38.0 GB      no marker after 7 passes (37.1 min in the router:
                                            30,270, 3,142, 1,836, 41, 3, 3, 0 violations);
                                            no antenna fault; 817,655 um
ECO                216 s       3.9 GB       see below
final, GDS         75 s        1.0 GB
=================  ==========  ===========  ==================================================

From placement to GDS 5,143 s; with synthesis and floorplan 5,516 s
(1.53 h) on 12 threads.

ECO stage
---------

::

                                     before      after
    worst setup slack (ps)            40.91      40.91
    setup TNS (ps)                     0.00       0.00
    worst hold slack (ps)            -18.34      -6.53
    hold TNS (ps)                   -142.89      -9.64
    slew violators                        0          0
    capacitance violators                 0          0
    hold swaps (slower)                             46
    setup swaps (faster)                             0
    slew swaps (faster)                              0
    clock buffer swaps (slower)                      5
    swaps undone                                    47
    SLVT share of cells (%)                       1.43

The after column is now timed on the extraction read afresh, and its setup
equals sign-off's. 43 endpoints were under the 3 ps hold target before, six
after the first round; rounds two to six changed one cell each and left six
or seven.

Sign-off
--------

``signoff run signoff/rupa.toml --record -j 10`` took 33 minutes (rtl
last). Its verdict::

    SIGNOFF FAIL rupa (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The one group that did not pass::

    FAIL  slack        34 of 36 items passed, 412 s
            fail hold/func/FF: -0.006529 ns (at least 0), u_sig/u_demap/estimate_ring[63][1]$_DFF_P_/QN to u_sig/u_demap/estimate_ring[62][1]$_DFF_P_/SI; 2 of 34436 endpoints miss, by 0.009639 ns in all
            fail hold/shift/FF: (the same two endpoints)

=========================  ==============================  ==============================
Item                       r28 (f4bd857)                   r29 (a33a60c)
=========================  ==============================  ==============================
setup, worst (SS)          +31.2 ps                        +40.9 ps (u_grid/u_bank0 read
                                                           into u_grid/write_word[29])
setup at TT, FF            +177.3 ps, +216.3 ps            +174.8 ps, +220.1 ps
hold, worst (FF)           -0.6 ps, one scan path          -6.5 ps, two scan paths
hold at SS, TT             +12.9 ps, +11.9 ps              +25.4 ps, +10.6 ps
slew pins at SS, TT, FF    0, 0, 16 (one net)              0, 0, 0 (worst 289.7 ps at SS)
clock pin slew at TT       123.2 and 67.2 ps (two pins)    under 60 ps (worst 22.2 ps)
port_skew at SS            passes                          32.0 ps (at most 41.7)
static IR drop             VDD 0.90%, VSS 0.83%            VDD 0.85%, VSS 0.84%
rtl                        7 items pass                    7 items pass (68 of 16,744
                                                           registers' next states rest on
                                                           random cycles)
power at TT                92.0 mW                         92.6 mW (clock network 20.8,
                                                           macros 37.9, leakage 1.4)
routed cells               105,401                         110,893
cell area without macros   15,013 um2                      15,503 um2
=========================  ==============================  ==============================

The other groups pass: bench (12 of 12 runs), coverage (98.5% of lines,
98.35% of branches), mutants (93.3% of all, 85% of control; r20's five
survivors), gatesim (24 of 24), equiv, rtl, size, structure, placement,
macros, grid, routing, drc (0 violations on 186 of 928 windows), lvs,
power, ir, electrical, clocks, parasitics, corners, sdc, constrained,
exceptions and goals.

Closed since r28
----------------

* Slew: the fanout bound split 511 nets at placement; no pin is over the
  limit at any corner in either mode (r28: 16 at FF on one net of 89
  loads).
* Clock pin slew: the two registers that the tree builder left on trunk
  nets were moved to leaves at the clock tree stage; sign-off's clocks
  group passes (10 of 10).
* Static IR drop: passes with no pending row (0.84% on VSS).

Hold: still open
----------------

The two misses are scan paths between neighbouring flip-flops of one
chain in u_sig/u_demap, QN straight to SI, at FF. On the worse one the
launch register's leaf (clkbuf_leaf_378) brings the edge at 260.7 ps and
the capture register's leaf (clkbuf_leaf_384) at 320.0 ps: the two leaves
hang under different level-7 buffers, and the stage into clkbuf_leaf_384
takes 76.6 ps, against about 20 ps for its neighbours, behind the routed
wire from clkbuf_7_125__f_clk_regs (31.5 fF on that buffer's net). QN
reaches SI 43.1 ps after the launch edge, and the capture edge comes
59.3 ps after it; with 8 ps of uncertainty, 4.7 ps of hold time and
22.4 ps of common-path credit the path misses by 6.5 ps. The flow's hold
repair judged these paths with placement and global-route parasitics and
a margin of 15 ps; the routed clock wires took more. The ECO stage, which
changes only flavours, found the launch leaf buffer and the launch
register in RVT, the slowest flavour, and nothing left to swap.
The margin of 15 ps in place of 10 brought 6,995 hold buffers at the tree
(r28: 2,476) and did not keep these two paths: the remaining fix is a hold
buffer after routing, which needs the router in the ECO stage, or a scan
order that does not join flip-flops of distant leaves. Attempts on hold:
r14, r19, r22, r25, r24 (passed), r28, r29.

Own checks
----------

``scripts/own_checks.sh``: four_state_reset, scan_shift, floorplan_routed
and network_route pass (longest routed network net 171.8 um,
u_fft/u_network/net15262); physical fails on clock_skew::

    clock_skew          FAIL  global skew 123.6 ps, insertion 423.0 ps (extracted, final.spef)
                              u_fft.u_buf1_m0: leads its registers by +122.4 ps, planned 30 to 120
                              u_fft.u_buf1_m1: leads its registers by +144.3 ps, planned 30 to 120
                              u_ingress.u_history: leads its registers by +121.1 ps, planned 30 to 120
                              u_power.u_alloc: leads its registers by +24.3 ps, planned 30 to 120

=====================  =========  ====================  =============
Macro                  Aim (ps)   At the tree (ps)      Routed (ps)
=====================  =========  ====================  =============
u_fft.u_buf0_m0        31         20.9                  30.2
u_fft.u_buf0_m1        39         43.2                  41.5
u_fft.u_buf1_m0        114        116.4                 122.4
u_fft.u_buf1_m1        120        116.8                 144.3
u_grid.u_bank0         104        102.1                 88.6
u_grid.u_bank1         105        123.9                 110.2
u_grid.u_bank2         87         101.3                 99.7
u_grid.u_bank3         105        98.6                  84.9
u_ingress.u_history    34         45.7                  121.1
u_power.u_alloc        30         19.7                  24.3
=====================  =========  ====================  =============

The leads move by -15.2 to +75.4 ps between the tree's estimate and the
extraction; the largest moves are again on macros whose own clock buffer
sits at its tap, far from the clock pin (u_history, u_buf1_m1). The rule
aims u_buf1_m1 at the top of the range, so any growth takes it out. Port
registers: s_axis +11.7 ps and m_axis +11.7 ps from the mean (bound
43.3 ps). SLVT share 1.7% of 110,893 cells; utilization 45.9% over the L.

Views
-----

``make views -o build/rupa/final.gds`` ran after sign-off, in 8 minutes.
Its check passes 68 of 68 items; the max and min RC of the SPEF files stay
unchecked, since sign-off's SS and FF files are one extraction (the kit's
rule file has one corner)::

    PASS  lib ss   clock-to-output as the report      worst +14.87 ps at m_axis_tdata[45] late rise (tolerance 15.0 ps, scan_out 30.0 ps); beyond []
    PASS  lib ss   insertion delay as sign-off        414.9 ps with sign-off's port driver against sign-off's 415.3 ps (386.9 ps from the pin)
    PASS  lib ff   clock-to-output as the report      worst +6.68 ps at m_axis_tdata[44] late rise (tolerance 15.0 ps, scan_out 30.0 ps); beyond []
    PASS  lib tt   clock-to-output as the report      worst +9.58 ps at m_axis_tdata[44] late rise (tolerance 15.0 ps, scan_out 30.0 ps); beyond []
    PASS  netlist  masters and connections as the odb 382373 pin connections; 0 masters and 0 instances differ []

With the port buffers at their pins the model's clock-to-output lies within
15 ps of the routed timing on every output, and on the conservative side
at the worst (r28: up to 28.5 ps below it on scan_out, 18.8 ps on m_axis).
Insertion delay from the clk pin: 386.9 ps at SS, 297.3 ps at TT, 246.4 ps
at FF. Scan: 16,450 flip-flops in 16 chains of 1,028 and 1,029, with 21
changes of clock tree, each behind four inverters.
