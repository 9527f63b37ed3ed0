.. ===========================================================================
.. r24_full_run.rst    Full run from an empty build folder, with the ECO stage
.. ===========================================================================

r24 Full run from an empty build folder, with the ECO stage
===========================================================

r24 ran ``make flow-gds`` and then ``make signoff`` and ``make views`` from an
empty build folder (``build`` linked to a cache folder of its own), in a
worktree of its own, on 12 threads. It is the first full run with the scan
chains grouped by clock tree (commit d222c3d) and the first whose path to
GDS runs through the ECO stage, now a threshold-voltage swap that needs no
router (r25).

Commits
-------

The run started at commit fbaba4c (02:07). The worktree moved twice while
the run was in detailed route, and each time only files that no stage
before the ECO stage reads changed (flow/eco.tcl, the Makefile's sign-off
line, documents):

* to c690bcd at 03:09, during the clock tree stage: the ECO stage of r25;
* to 7210604 at 04:34, during detailed route: the stage's trial mode, and
  ten sign-off jobs instead of twelve.

Before sign-off the worktree moved twice more, each time for
signoff/pending and documents only: to 9295384 at 06:00 and to 36963b4 at
06:19. Every stage's input stamp (``build/rupa/STAGE.inputs``) equals what
commit 36963b4 gives, as a recomputation of the six stamps confirmed, and
``make signoff`` and ``make views`` ran at 36963b4 without redoing a stage.

Stages
------

=================  ==========  ===========  ==================================================
Stage              Time        Peak memory  Outcome
=================  ==========  ===========  ==================================================
synthesis          549 s       1.2 GB       109,229 cells
floorplan          185 s       1.3 GB
placement          1,965 s     2.5 GB       16 chains of 1,033 and 1,034; 29 changes of
                                            clock tree
clock tree         1,666 s     2.8 GB       6,425 hold buffers; setup -85.99 ps, hold
                                            +6.23 ps (placement estimate)
global route       2,570 s     4.2 GB       no overflow; setup -66.27 ps, hold +9.83 ps
detailed route     5,948 s     40.4 GB      no marker after 5 passes (1 h 28 min in the
                                            router: pin access 7.0 min, passes 33.4, 35.5,
                                            12.8, 6.1, 0.6 min; 31,253, 3,437, 2,048, 62,
                                            0 violations); no antenna fault; 923,833 um
ECO                294 s       3.1 GB       see below
final, GDS         144 s       1.1 GB
=================  ==========  ===========  ==================================================

From synthesis to GDS: 13,322 s (3.70 h) on 12 threads, against r22's
4.6 h on 8. Detailed route took 1.65 h against 2.46 h at about the same
peak memory (r22: 40.0 GB).

Placement, clock tree and global route
--------------------------------------

* Synthesis mapped 109,229 cells. Scan: 16,535 flip-flops in 16 chains of
  1,033 and 1,034, with 29 changes of clock tree, each behind four
  inverters (FLW-0922, FLW-0923).
* Clock tree: 6,425 hold buffers at the tree's repair (r22: 5,957); worst
  setup -85.99 ps, worst hold +6.23 ps after it (r22: -7.65 and +7.80).
* Global route: no overflow (19.27% of the resources), 1,112,441 um;
  repair found 1,968 setup endpoints and ended at -59.0 ps with the 30 ps
  margin; 484 hold buffers. The flow's slack at the end: -66.27 ps::

      u_power/u_clock_gate/u_icg/ENA (ICGx1_ASAP7_75t_R) 1056.02 1122.28  -66.27 (VIOLATED)
      u_power/u_clock_gate/u_icg_copy1/ENA (ICGx1_ASAP7_75t_R) 1064.21 1114.03  -49.82 (VIOLATED)
      u_fft/u_butterfly/in_imag[1][12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1230.81 1250.24  -19.43 (VIOLATED)

The enable of the power stage's clock gate
------------------------------------------

The worst path runs from u_fft/readout_pointer through twelve cells, all of
them SLVT already, to the enable of u_power's clock gate. The gate sits
high in its tree, so its clock pin sees the edge about 200 ps before its
registers do. The same path on r22's global-route database, read in the
same way:

==========================================  ==========  ==========
Part of the path (SS, global route)         r22         r24
==========================================  ==========  ==========
launch clock at readout_pointer             489.3 ps    577.2 ps
data path                                   532.4 ps    545.1 ps
clock at the gate's clock pin               288.3 ps    300.0 ps
gate's setup time (slew at ENA)             53.5 ps     63.5 ps
slack                                       +35.3 ps    -66.3 ps
==========================================  ==========  ==========

The launch register is clocked 88 ps later than on r22, 70 ps after r24's
mean arrival of 507.6 ps. The tree builder's latency differs from run to
run with the placement, and this path has no room for it: the enable is not
registered next to the gate, and the gate's early clock takes about 200 ps
of the cycle.

A clock-side round in the ECO stage (faster launch clock buffers, a slower
clock at the gate, the gate one flavour faster) took the path from -66.3 to
+2.4 ps on r24's global-route database in the stage's trial mode, but it
broke hold by -18 to -20 ps through paths that its pin guards did not
cover, and it was dropped before the stage ran on r24.

ECO stage
---------

The stage's table (reports/5_route_eco.rpt)::

                                     before      after
    worst setup slack (ps)            22.08      22.08
    setup TNS (ps)                     0.00       0.00
    worst hold slack (ps)            -10.72      -8.55
    hold TNS (ps)                    -97.93     -31.93
    slew violators                       87         48
    capacitance violators                 0          0
    hold swaps (slower)                             63
    setup swaps (faster)                             0
    slew swaps (faster)                              1
    clock buffer swaps (slower)                      0
    swaps undone                                    34
    SLVT share of cells (%)                       1.37

Setup after extraction is +22.1 ps: the -66.3 ps of global route on the
clock-gate enable was the estimate's, which scales the slow corner's layer
resistance by 1.2 (flow/grt_margins.tcl); the extraction gave the path
88 ps more.

Hold: 61 endpoints were under the 3 ps target, 10 after the first round,
and no swap mended those. The eight that still fail are the scan inputs'
paths into a chain's first register (``scan_in[2]`` to
``u_power/partial_rows[402]``, -8.55 ps at FF): they start at a port, so
there is no launch clock to delay, and their cells have no slower flavour
left. A round that makes the capture register's leaf clock buffer one
flavour faster (an earlier capture) was tried on a copy of the routed
database after the run: three such swaps passed their guards, the worst
stayed at -8.55 ps and hold TNS went from -31.9 to -28.4 ps; it is not in
the flow.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/rupa.toml --record -j 10`` at
06:19 and took 51 minutes (rtl last). An earlier start at 06:00 was
stopped after 18 minutes: its slack group had failed only on the pending
row for hold, under which nothing failed any more, and the row was removed
first. Its verdict::

    SIGNOFF FAIL rupa (not signed off): 25 passed; failed: rtl, ir; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The groups that did not pass::

    OPEN  electrical   11 of 13 items passed, 703 s
            fail slew/func/SS: 48 pins over; worst u_fft/u_butterfly/g_port[2].u_table/_3236_/B 0.3511 ns (at most 0.32)
            fail slew/shift/SS: 48 pins over; ...
    FAIL  ir           1 of 2 items passed, 1712 s
            fail drop/VSS: 3.4536 % (at most 3), 24.2 mV at rupa_sram_clock_2 (159.246, 142.56)
    FAIL  rtl          7 of 8 items passed, 3052 s
            fail pending/registers: nothing fails under the pending row rupa:rtl:registers: remove the row
            note: not a full proof: 100 of 51598 compare points rest on 20000 random cycles

=========================  ==============================  ==============================
Item                       r22                             r24
=========================  ==============================  ==============================
setup, worst               -4.4 ps (SS)                    +22.1 ps (SS)
hold, worst                -10.0 ps (FF)                   +1.7 ps (FF)
slew pins at SS, TT, FF    92, 3, 3                        48, 0, 0
clock slew                 85.1 ps at TT (one pin)         under 60 ps
static IR drop             passed                          VDD 1.30%, VSS 3.45%
rtl                        not finished                    7 items pass; stale row
power at TT                not read                        93.9 mW
routed cells               125,193                         125,049
=========================  ==============================  ==============================

The IR drop lies along the row edge under the notch's south edge. The
grid's M1 VSS rail at y 142.56 um ends at x 156.9 um, and the M5 straps of
the lower-right region end at y 142.14 um, below it, so that edge is fed
only along the cells' own rail from x 156.9 um. 46 instances between x 155
and 170 um lie above 2%; r24 placed an SRAM clock buffer
(rupa_sram_clock_2) and u_sig cells there. The other groups pass, the
mutants with r20's five survivors and drc on 186 of 928 windows.

Own checks
----------

``scripts/own_checks.sh``: four_state_reset, scan_shift, floorplan_routed
and network_route pass (longest routed network net 227.2 um, net22020);
physical fails on clock_skew::

    clock_skew          FAIL  global skew 162.6 ps, insertion 444.2 ps (extracted, final.spef)
                              u_ingress.u_history: leads its registers by +159.9 ps, planned 30 to 120
                              u_power.u_alloc: leads its registers by +16.6 ps, planned 30 to 120

Port registers: s_axis +36.4 ps and m_axis -18.9 ps from the mean (bound
43.3 ps). SLVT share 1.6% of 125,049 cells; utilization 48.1% over the L.
Reading final.spef, the check's timer did not match the names of the
four-inverter scan delays' nets (STA-1648, STA-1650), so those data nets
carry no parasitics in it; no clock net is among them.

Views
-----

``make views`` ran at 07:16, after sign-off, in 12 minutes (a first start
beside sign-off wrote every view but stopped at its check, which reads
sign-off's report.json before that existed). Its check passes 67 of 68
items::

    FAIL  lib ss   clock-to-output as the report      worst -41.00 ps at scan_out[11] late rise (tolerance 15.0 ps, scan_out 30.0 ps)
    PASS  lib ss   insertion delay as sign-off        435.9 ps with sign-off's port driver against sign-off's 436.3 ps (413.4 ps from the pin)
    PASS  lib ff   clock-to-output as the report      worst -18.68 ps at scan_out[11] late rise (tolerance 15.0 ps, scan_out 30.0 ps); beyond []
    NOTE  spef     max and min RC differ              unchecked: sign-off's SS and FF files are one extraction, since the kit's rule file has one corner

The model's output table for scan_out[11] lies 41.0 ps below the routed
timing at SS, beyond the 30 ps that the check allows the scan outputs (r14:
29.2 ps on scan_out[14]). The stream ports lie within 13.7 ps. Insertion
delay from the clk pin: 413.4 ps at SS, 316.8 ps at TT, 261.9 ps at FF.
