.. ===========================================================================
.. r28_full_run.rst    Full run of r27's flow from an empty build folder
.. ===========================================================================

r28 Full run of r27's flow from an empty build folder
=====================================================

r28 ran ``make signoff`` and then ``make views -o build/rupa/final.gds``
from an empty build folder (``build`` linked to a cache folder of its own),
in a worktree of its own at commit f4bd857, on 12 threads. It is the first
routed run with the two fixes of r27 (runs/r27_notch_row.rst): synthesis
across the kept hierarchy (``SYNTH_OPT_HIER = 1``) and the row under the
notch's south edge ending at the inner corner (flow/rows.tcl). The worktree
did not move during the run.

Stages
------

Times from build/rupa/times.txt; the router's figures from its log.

=================  ==========  ===========  ==================================================
Stage              Time        Peak memory  Outcome
=================  ==========  ===========  ==================================================
synthesis          259 s       1.2 GB       100,802 cells mapped (r24: 109,229)
floorplan          117 s       1.3 GB       the row under the notch cut at the inner corner
placement          938 s       2.4 GB       (r24: 1,965 s)
clock tree         609 s       2.7 GB       2,476 hold buffers (r24: 6,425); setup +0.11 ps,
                                            hold +8.02 ps after the stage's repair (placement
                                            parasitics)
global route       693 s       4.0 GB       no overflow (16.81% of the resources), 978,109 um;
                                            1,312 setup endpoints repaired, 221 hold buffers;
                                            setup +28.56 ps at the end (r24: -66.27 ps)
detailed route     2,561 s     37.7 GB      no marker after 7 passes (38.7 min in the router:
                                            31,167, 3,212, 1,983, 35, 8, 8, 0 violations);
                                            no antenna fault; 807,018 um
ECO                142 s       2.9 GB       see below
final, GDS         72 s        1.0 GB
=================  ==========  ===========  ==================================================

From synthesis to GDS: 5,390 s (1.50 h) on 12 threads, against r24's 3.70 h.
The netlist is 8% smaller, the clock tree stage repaired from +0.11 ps
instead of -86 ps, and global route started detailed routing with 28.6 ps
of setup margin; detailed routing took 43 minutes against r24's 99.

ECO stage
---------

The stage's table (reports/5_route_eco.rpt)::

                                     before      after
    worst setup slack (ps)            -4.91   -1827.12
    setup TNS (ps)                    -4.91 -2675155.66
    worst hold slack (ps)            -22.14      -8.58
    hold TNS (ps)                    -82.83      -9.21
    slew violators                       18         16
    capacitance violators                 0          0
    hold swaps (slower)                             34
    setup swaps (faster)                             1
    slew swaps (faster)                              1
    clock buffer swaps (slower)                      5
    swaps undone                                    16
    SLVT share of cells (%)                       1.18

The after column's setup figures are wrong. The written database
(5_route_eco.odb), timed again in a new session on the same extraction and
with the same constraints, gives +31.2 ps of setup, which is also what
sign-off found; the stage's own timer had been left in a state that no
longer matched the database after its swaps and their undoing. Since
commit c7e3168 the stage reads the extraction again before it times the
after column. Hold: 35 endpoints under the 3 ps target before, four after
the first round, and no swap mended those.

Sign-off
--------

``signoff run signoff/rupa.toml --record -j 10`` took 32 minutes (rtl
last). Its verdict::

    SIGNOFF FAIL rupa (not signed off): 23 passed; failed: ir, slack, clocks; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The groups that did not pass::

    OPEN  electrical   11 of 13 items passed, 412 s
            fail slew/func/FF: 16 pins over; worst u_ingress/u_nco/u_table/_1206_/A1 0.3301 ns (at most 0.32), u_ingress/u_nco/u_table/_1015_/B 0.33 ns (at most 0.32)
            fail slew/shift/FF: (the same 16 pins)
    FAIL  slack        34 of 36 items passed, 416 s
            fail hold/func/FF: -0.000632 ns (at least 0), u_sig/u_demap/estimate_ring[36][7]$_DFF_P_/QN to u_sig/u_demap/estimate_ring[20][7]$_DFF_P_/SI; 1 of 34436 endpoints miss, by 0.000632 ns in all
            fail hold/shift/FF: (the same path)
    FAIL  clocks       8 of 10 items passed, 725 s
            fail slew/func/TT: 123.19 ps (at most 60), u_power/square_rows[0][3]$_DFF_P_/CLK; 2 of 16450 pins over
            fail slew/shift/TT: (the same pins)
    FAIL  ir           2 of 3 items passed, 1013 s
            fail pending/drop/VSS: nothing fails under the pending row rupa:ir:drop/VSS: remove the row

=========================  ==============================  ==============================
Item                       r24 (36963b4)                   r28 (f4bd857)
=========================  ==============================  ==============================
setup, worst               +22.1 ps (SS)                   +31.2 ps (SS)
hold, worst                +1.7 ps (FF)                    -0.6 ps (FF), one scan path
slew pins at SS, TT, FF    48, 0, 0 (constant nets)        0, 0, 16 (one net)
clock pin slew at TT       under 60 ps                     123.2 and 67.2 ps (two pins)
static IR drop             VDD 1.30%, VSS 3.45%            VDD 0.90%, VSS 0.83%
rtl                        7 items pass; stale row         7 items pass
power at TT                93.9 mW                         92.0 mW
routed cells               125,049                         105,401
=========================  ==============================  ==============================

The other groups pass: bench, coverage, mutants (r20's five survivors),
gatesim (24 of 24), equiv, rtl (69 of 51,349 compare points rest on 20,000
random cycles), size, structure, placement, macros, grid, routing, drc (on
186 of 928 windows), lvs, power, parasitics, corners, sdc, constrained,
exceptions and goals.

Causes
------

* Static IR drop: fixed. The VSS drop fell from 3.45% to 0.83%; the worst
  point of both rails is now a leaf clock buffer at (48.3, 175.0 um), far
  from the notch. The ir group failed only on the pending row, which was
  removed at c7e3168.
* Slew on constant nets: fixed. None of r24's 48 pins remains. The 16 pins
  at FF are the loads of one net that switches: a BUFx10 that the resizer
  placed (u_ingress/u_nco/u_table/place14271) drives 89 inputs of the NCO's
  sine table within 10 x 14 um. At FF its output slew is 17.6 ps, while the
  far pins see 330 ps behind 110 ps of wire delay: 17.7 fF of wire on M2 and
  M3 carries 66.3 fF of pins. Placement had judged the net within the limit
  less its 20% margin, on one layer's RC. The same net is on the worst
  setup path at SS (+31.2 ps). Fix at c7e3168: a fanout bound of 40 for the
  resizer's design repair after placement (flow/fanout.tcl), the flow's own,
  not in the sign-off constraints.
* Clock pin slew: the tree builder left two registers on trunk nets, far
  from those nets' drivers: u_power/square_rows[0][3] on
  clknet_2_2_0 of the power stage's second gate copy, 94.4 um from its
  level-2 buffer, and reset_power on clknet_7_42__leaf_clk_regs, 49.3 um
  from its buffer, beside six clock buffers. Both were placed there by the
  tree builder itself (the same connections are in cts.odb before the
  project's repair). Fix at c7e3168: flow/cts_repair.tcl moves every
  register on a net that feeds two or more clock buffers to the net below
  it, in the same branch, that feeds registers and whose driver lies
  nearest. Tried on r28's cts.odb, it moved exactly these two, to leaves
  27.4 and 4.7 um away.
* Hold: one scan path (QN to SI inside u_sig/u_demap) at -0.63 ps at FF.
  On the flow's constraints, routing took up to 30 ps of hold from the
  10 ps margin of global route (+8.02 ps there, -22.14 ps before the ECO
  stage), and the ECO stage's swaps left four endpoints under 3 ps. Fix at
  c7e3168: ``HOLD_SLACK_MARGIN`` from 10 to 15 ps.

Own checks
----------

``scripts/own_checks.sh``: four_state_reset, scan_shift, floorplan_routed
and network_route pass; physical fails on clock_skew::

    clock_skew          FAIL  global skew 102.5 ps, insertion 423.3 ps (extracted, final.spef)
                              u_fft.u_buf1_m0: leads its registers by +130.6 ps, planned 30 to 120
                              u_fft.u_buf1_m1: leads its registers by +143.9 ps, planned 30 to 120

=====================  =========  ====================  =============
Macro                  Aim (ps)   At the tree (ps)      Routed (ps)
=====================  =========  ====================  =============
u_fft.u_buf0_m0        30         41.5                  45.1
u_fft.u_buf0_m1        58         51.4                  61.7
u_fft.u_buf1_m0        106        108.4                 130.6
u_fft.u_buf1_m1        107        91.2                  143.9
u_grid.u_bank0         117        114.0                 112.1
u_grid.u_bank1         114        114.9                 104.7
u_grid.u_bank2         80         74.7                  70.2
u_grid.u_bank3         110        110.6                 104.7
u_ingress.u_history    30         25.1                  36.9
u_power.u_alloc        30         40.1                  50.6
=====================  =========  ====================  =============

The aim is the rule's (FLW-0957), the lead at the tree the stage's own
estimate with placement parasitics (last FLW-0944 line of each macro), the
routed lead the check's on final.spef.

Each macro's own clock buffer sits at its tap, not at the macro: the wire
from the buffer to the clock pin is 90 um for u_buf1_m0 and 155 um for
u_buf1_m1 (103 um for u_history), and the macros' clock pins see 101 and
186 ps of slew at SS. The tree aims each lead with placement parasitics;
these two long wires added 22.2 and 52.7 ps to the tree's estimate once
routed, where the other eight moved by -10.2 to +11.8 ps. Port registers:
s_axis -15.7 ps and m_axis +10.8 ps from the mean (bound 43.3 ps). SLVT
share 1.4% of 105,401 cells; utilization 45.2% over the L.

Views
-----

``make views -o build/rupa/final.gds`` ran after sign-off, in 10 minutes.
Its check passes 67 of 68 items::

    FAIL  lib ss   clock-to-output as the report      worst -28.48 ps at scan_out[10] late rise (tolerance 15.0 ps, scan_out 30.0 ps); beyond ['m_axis_tdata[51] late rise -16.2', 'm_axis_tdata[62] late rise -18.0', 'm_axis_tdata[63] late rise -16.2', 'm_axis_tuser[1] late rise -18.8']
    PASS  lib ss   insertion delay as sign-off        415.1 ps with sign-off's port driver against sign-off's 415.5 ps (386.1 ps from the pin)
    PASS  lib ff   clock-to-output as the report      worst -12.99 ps at scan_out[10] late rise (tolerance 15.0 ps, scan_out 30.0 ps); beyond []
    PASS  lib tt   clock-to-output as the report      worst -18.49 ps at scan_out[10] late rise (tolerance 15.0 ps, scan_out 30.0 ps); beyond []
    NOTE  spef     max and min RC differ              unchecked: sign-off's SS and FF files are one extraction, since the kit's rule file has one corner

The model's clock-to-output lies below the routed timing where the wire
between a port's buffer and its pin is long. On r28's final database the
output buffer of m_axis_tuser[1] sits 64 um from its pin (behind another
buffer 19 um further in), m_axis_tdata[62]'s 62 um, scan_out[10]'s 95 um,
and s_axis_tready's, which passes, 2 um. Global placement had placed the
buffers that the flow adds at the ports where timing pulled them. Fix at
a33a60c: flow/port_buffers.tcl moves each port buffer to its pin before
legalization. Tried on r28's resized placement, it moved 140 buffers; of
seven read back after legalization, five lay within 1.5 um of their pins
(scan_out[10], s_axis_tready, s_axis_tdata[3], scan_in[2], rst_n), and
m_axis_tuser[1] and m_axis_tvalid 21 and 23 um away, at x 291 to 292 um,
the nearest rows west of the power stage's macro.

Insertion delay from the clk pin: 386.1 ps at SS, 296.8 ps at TT, 245.9 ps
at FF.
