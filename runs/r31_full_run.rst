.. ===========================================================================
.. r31_full_run.rst    SRAM clock buffers at the clock pin, and a full run
.. ===========================================================================

r31 SRAM clock buffers at the clock pin, and a full run
=======================================================

r30 was signed off (SIGNOFF PASS) with one of the project's own checks
open: clock_skew found u_fft.u_buf1_m1 leading its registers by 134.8 ps
against the specification's 30 to 120 ps (section 9.1). r31 changes the
clock tree's SRAM step at the cause that r28 to r30 measured, renames the
scan chains' delay inverters, and runs ``make signoff`` and ``make views``
from an empty build folder on the new machine, whose cache held no earlier
build.

Cause
-----

The tree hangs each SRAM at the tap whose arrival brings its clock pin
nearest to its aimed lead, timed with placement parasitics. Up to r30 a
macro without a clock gate took its clock from one buffer that stood
beside its tap's driver and drove the whole wire to the macro's clock pin;
a macro behind a gate had a feed buffer at the tap and a gate copy and a
buffer of its own at the macro. Between the tree's estimate and the
extraction of the routed database the leads moved as follows (r28, r29;
the tree's figure is its last FLW-0944 line, the routed one the physical
check's on final.spef):

=====================  ===================  =====================  ===================
Macro                  Clock at the macro   r28 tree / routed      r29 tree / routed
=====================  ===================  =====================  ===================
u_fft.u_buf0_m0        wire from the tap    41.5 / 45.1 (+3.6)     20.9 / 30.2 (+9.3)
u_fft.u_buf0_m1        wire from the tap    51.4 / 61.7 (+10.3)    43.2 / 41.5 (-1.7)
u_fft.u_buf1_m0        wire from the tap    108.4 / 130.6 (+22.2)  116.4 / 122.4 (+6.0)
u_fft.u_buf1_m1        wire from the tap    91.2 / 143.9 (+52.7)   116.8 / 144.3 (+27.5)
u_ingress.u_history    wire from the tap    25.1 / 36.9 (+11.8)    45.7 / 121.1 (+75.4)
u_grid.u_bank0..3      buffer at the pin    -10.2 to -1.9          -13.7 to -1.6
u_power.u_alloc        buffer at the pin    40.1 / 50.6 (+10.5)    19.7 / 24.3 (+4.6)
=====================  ===================  =====================  ===================

Every lead driven across the long wire grew once routed, by up to 75.4 ps;
the five macros with a buffer at the pin moved by -13.7 to +10.5 ps.
u_buf1_m1's wire is 155 um and its clock pin saw 186 ps of slew at SS on
r28. Its rule, from its read and write slacks, aimed it at the range's top
end (120 ps in r29 and r30), so any growth took it out; the ECO stage's
flavour step (about 10 ps) then left it at 134.8 ps in r30.

Changes
-------

* flow/cts_repair.tcl, SRAM clocks (commit bb774bd): every macro now has
  its own buffer at its clock pin and a feed buffer beside its tap's
  driver, so that the long wire runs between two buffers for every macro,
  gated or not.
* Same commit: the rule's lead is aimed 15 ps inside the range, between 45
  and 105 ps, since the tree's estimate settles within 15 ps of its aim
  and routing moves a buffered macro's lead by up to about 14 ps.
* Same commit, flow/scan_stitch.tcl: the scan chains' delay inverters and
  their nets are named ``scan_delay_<change>_<stage>`` (and a flip-flop
  output that had no net ``scan_chain<chain>_q<n>``), where r30's names
  carried the capture register's hierarchical name with its dividers, which
  OpenROAD's parasitics reader could not match (83 nets).
* Commits c32787a and 436c71e, flavour step: once every macro hangs on its
  tap, a macro more than 5 ps from its aim tries the nine pairs of
  threshold-voltage flavours of its own buffer and its feed (BUFx12, same
  footprint) and keeps the pair whose lead lies nearest to the aim
  (FLW-0969).

* Commit a96c501, ECO stage: the constraints are read after the routed
  extraction (below, First sign-off).

Specification 9.1 states the structure, the aim and the flavour step.

The first two trees
-------------------

The run was started at bb774bd. Its tree (r31a) left u_ingress.u_history
at 24.3 ps against its aim of 45 ps, below the range, and u_power.u_alloc at
34.6 ps: the taps' arrivals come in steps, and the tree's best tap for
u_history lay 20.7 ps off. The run was stopped at the start of global route
and the flavour step added (c32787a). Its first version (r31b) timed the
pairs without a new parasitics estimate: a master swap drops the estimated
parasitics of the swapped cells' nets, so that the step read the leads of
the five macros without a gate 20 to 76 ps high after restoring their
first pair (u_fft.u_buf1_m1: 104.0 ps read as 180.2 ps). It was stopped in
the tree's repair. The third version (436c71e) estimates again after each
pair; the run went on from the placed database, which no change had
touched.

Full run
--------

``make signoff`` ran in a worktree of its own with its build folder in the
cache, on 12 threads. Synthesis, floorplan and placement ran at bb774bd;
the tree ran three times (bb774bd, c32787a, 436c71e; above), global and
detailed route at 436c71e, which differs from bb774bd in
flow/cts_repair.tcl and the specification alone, so that no earlier stage
was redone (content stamps), and the ECO stage, the final stage, GDS,
sign-off and the own checks twice: at 436c71e, and at a96c501, which
changes flow/eco.tcl alone (below). ``make views -o build/rupa/final.gds`` followed in the same build
folder.

=================  ==========  ===========  ==================================================
Stage              Time        Peak memory  Outcome
=================  ==========  ===========  ==================================================
synthesis          335 s       1.2 GB       as r30: 100,802 cells mapped
floorplan          105 s       1.3 GB
placement          1,038 s     2.4 GB       16,450 scan flip-flops in 16 chains of 1,028 and
                                            1,029, 21 changes of tree
clock tree         1,115 s     2.7 GB       6,391 hold buffers (r30: 6,995), setup +0.69 ps,
                                            hold +12.99 ps (placement parasitics)
global route       818 s       4.0 GB       no overflow (17.08% used), setup +24.51 ps, hold
                                            +10.09 ps, 51 hold buffers, 995,796 um
detailed route     3,656 s     38.9 GB      no marker after 7 passes (30,331, 3,327, 1,934,
                                            47, 8, 8, 0), 54.6 min in the router; 818,822 um
ECO                239 s       4.0 GB       first pass at 436c71e: hold -12.32 to +3.02 ps,
                                            setup +30.22 ps kept (table below); the
                                            second, at a96c501, took 278 s
final, GDS         94 s        1.0 GB       (a96c501's second pass: 16 s, 55 s and 23 s)
=================  ==========  ===========  ==================================================

From synthesis to GDS 7,439 s (2.07 h) on 12 threads, counting the stages
that the final database came from (the ECO stage and what follows at
a96c501, 372 s). The first tree at bb774bd took 631 s. The router's first two passes took
20.4 and 18.6 minutes (r30's seven passes took 37.7 minutes together); the
passes converged as r30's did, and no marker was left.

The ECO stage's table (flow's constraints, both corners, routed extraction)::

                                     before      after
    worst setup slack (ps)            30.22      30.22
    setup TNS (ps)                     0.00       0.00
    worst hold slack (ps)            -12.32       3.02
    hold TNS (ps)                    -37.42       0.00
    slew violators                        0          0
    capacitance violators                 0          0
    hold swaps (slower)                             11
    setup swaps (faster)                             0
    slew swaps (faster)                              0
    clock buffer swaps                               4
    SRAM clock buffer swaps                          1
    swaps undone                                     4
    SLVT share of cells (%)                       1.29

The session read the parasitics of every net: no STA-1648 or STA-1650
line in its log (r30: 1,337 lines on the scan delay nets). The stale
timer state of r30 came back twice, after two clock buffer swaps on the
FFT's engine clock tree: the guard read a worst setup of -1,848.22 ps and
undid both swaps (FLW-0985); the after column, timed on the extraction
read afresh, has +30.22 ps.

SRAM leads
----------

The aim is the rule's (FLW-0957), the tree's lead its estimate with
placement parasitics after the flavour step (FLW-0969, or the last FLW-0944
line where the step left the macro), the routed leads the ECO stage's on
the routed extraction before and after its lead step:

=====================  ====  ===========  ======================  ===========  ===========
Macro                  Aim   Tree (ps)    Flavours (own, feed)    Routed (ps)  After ECO
=====================  ====  ===========  ======================  ===========  ===========
u_fft.u_buf0_m0        45    45.0         L, L                    48.8         48.8
u_fft.u_buf0_m1        45    47.5         L, L                    44.9         44.9
u_fft.u_buf1_m0        78    79.6         SL, L (from 68.8)       69.8         69.8
u_fft.u_buf1_m1        105   104.0        L, L                    100.2        100.2
u_grid.u_bank0         102   101.7        L, SL (from 95.3)       116.0        106.0 (own R)
u_grid.u_bank1         105   106.9        L, L                    91.5         91.5
u_grid.u_bank2         104   106.2        R, L (from 117.1)       96.8         96.8
u_grid.u_bank3         105   102.3        L, L                    87.3         87.3
u_ingress.u_history    45    41.5         SL, SL (from 24.3)      51.5         51.5
u_power.u_alloc        45    47.5         SL, SL (from 34.6)      54.1         54.1
=====================  ====  ===========  ======================  ===========  ===========

Routing moved the leads by -15.4 to +14.3 ps from the tree's estimate
(r29: -15.2 to +75.4 ps), and every routed lead lies within 44.9 to 116.0
ps, inside the range before the ECO stage. u_fft.u_buf1_m1, at the cause of
r30's miss, moved by -3.8 ps (r29: +27.5). The ECO stage's lead step, whose
window is the range less 5 ps, moved u_grid.u_bank0's own buffer one
flavour slower (116.0 to 106.0 ps).

First sign-off: hold on one input port
--------------------------------------

``signoff run signoff/rupa.toml --record -j 10`` on the first final
database (ECO stage of 436c71e; 2,372 s)::

    SIGNOFF FAIL rupa (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    FAIL  slack        34 of 36 items passed, 433 s
            fail hold/func/FF: -4.3e-05 ns (at least 0), s_axis_tuser[0] to u_ingress/port_entry[32]$_DFFE_PP_/D; 1 of 34436 endpoints miss, by 4.3e-05 ns in all
            fail hold/shift/FF: -4.3e-05 ns (at least 0), s_axis_tuser[0] to u_ingress/port_entry[32]$_DFFE_PP_/D; 1 of 34436 endpoints miss, by 4.3e-05 ns in all

Every other group passed, among them electrical, clocks, ir, drc, lvs,
rtl, gatesim and mutants; setup +30.2 ps at SS (u_fft/second_token[2] into
u_fft/u_network/second_chain[0][253]), +179.3 ps at TT, +218.4 ps at FF;
hold +16.3 ps at SS and +8.4 ps at TT. The project's own checks passed, 5
of 5, clock_skew among them (the leads above; port registers s_axis -15.7
ps and m_axis +13.2 ps from the mean, bound 43.3 ps).

Cause. The input budgets count from the register nearest the mean clock
arrival (specification, the port budgets). Sign-off chooses that register
in each corner's session: u_fft/macro_address[0][3] at FF. The ECO stage
loaded 5_route.sdc, which keeps the register that the clock tree chose with
placement parasitics, u_power/partial_rows[367]; its routed arrival at FF
lay about 3 ps from sign-off's reference, so the stage timed this path
above its hold target of 3 ps and left it. The capture register hangs on
clknet_leaf_216, 34.7 ps after sign-off's reference at FF.

Fix (commit a96c501). The ECO stage reads the design without the saved SDC,
reads the extraction into both corners and then reads the flow's
constraints, so that the reference is the register nearest the routed mean
at both corners (FLW-0989: u_fft/u_network/readout_word[0][15]). Tried on
a copy of the routed database in a build folder of its own (4 threads), the
stage timed the path at -0.39 ps, against sign-off's -0.04 ps, and
mended it by the capture side's clock buffers (FLW-0986:
clkbuf_leaf_216_clk_regs and clkbuf_7_82__f_clk_regs to SLVT, -0.39 to
+3.46 ps); its after column read setup +30.22 ps and hold +3.02 ps. The
routed database was kept, and ``make signoff`` at a96c501 redid the ECO
stage, the final stage, the GDS and sign-off (content stamps).

Second ECO stage and sign-off
-----------------------------

``make signoff`` at a96c501 in the same build folder redid the ECO stage
(278 s), the final stage (16 s plus 55 s) and the GDS (23 s); the routed
database and every earlier stage were kept. The ECO stage's table::

                                     before      after
    worst setup slack (ps)            30.22      30.22
    setup TNS (ps)                     0.00       0.00
    worst hold slack (ps)            -12.32       3.02
    hold TNS (ps)                    -41.39       0.00
    slew violators                        0          0
    capacitance violators                 0          0
    hold swaps (slower)                             12
    setup swaps (faster)                             0
    slew swaps (faster)                              0
    clock buffer swaps                               6
    SRAM clock buffer swaps                          1
    swaps undone                                     5
    SLVT share of cells (%)                       1.30

``signoff run signoff/rupa.toml --record -j 10`` (2,861 s, rtl last)::

    SIGNOFF PASS rupa: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=========================  ==============================  ==============================
Item                       r30                             r31
=========================  ==============================  ==============================
setup, worst (SS)          +40.9 ps (u_grid/u_bank0 read)  +30.2 ps (u_fft/second_token[2]
                                                           into u_fft/u_network/
                                                           second_chain[0][253])
setup at TT, FF            +174.3 ps, +219.7 ps            +179.1 ps, +218.4 ps
hold, worst (FF)           +3.1 ps, both modes             +3.0 ps (u_fft/u_network/
                                                           write_group[1][321] to
                                                           write_data[417]), both modes
hold at SS, TT             +20.7 ps, +10.6 ps              +19.5 ps, +14.1 ps
slew at SS                 0 pins over, worst 289.7 ps     0 pins over, worst 317.0 ps
                                                           (u_fft/u_network/
                                                           write_data[125]/D)
clock pin slew at TT       22.2 ps                         29.0 ps
port_skew at SS            32.1 ps (at most 41.7)          34.6 ps
static IR drop             VDD 0.85%, VSS 0.84%            VDD 1.09% (at rupa_sram_feed_6),
                                                           VSS 0.82%
power at TT                92.6 mW                         92.5 mW
coverage                   98.5%, 98.35%                   98.5%, 98.35%
mutants                    93.3%, 85%                      93.3%, 85%
verdict                    SIGNOFF PASS                    SIGNOFF PASS
=========================  ==============================  ==============================

The other groups pass: bench 15 of 15, gatesim 24 of 24, equiv, rtl (70
of 51,349 compare points on 20,000 random cycles instead of a proof), drc
(258 rules on 186 of 928 windows), lvs, routing, ir, power, electrical,
clocks, size, structure, placement, macros, grid, crossings, parasitics,
corners, sdc, constrained, exceptions and goals.

Own checks
----------

``scripts/own_checks.sh``: 5 passed, 0 failed. four_state_reset,
scan_shift (16 chains, 0 failed), floorplan_routed and network_route
(longest routed network net 176.1 um, u_fft/u_network/net15262) pass;
physical passes with clock_skew::

    clock_skew          PASS  global skew 123.6 ps, insertion 426.1 ps (extracted, final.spef)

    Macro                              Clock Registers  Their mean      Lead   (ps)
    u_fft.u_buf0_m0                    379.0       522       427.9     +48.8
    u_fft.u_buf0_m1                    386.7       522       431.6     +44.9
    u_fft.u_buf1_m0                    362.9       522       433.2     +70.3
    u_fft.u_buf1_m1                    331.8       522       432.0    +100.2
    u_grid.u_bank0                     322.1       322       428.1    +106.0
    u_grid.u_bank1                     336.7       328       428.2     +91.5
    u_grid.u_bank2                     331.3       322       428.1     +96.8
    u_grid.u_bank3                     340.9       328       428.2     +87.3
    u_ingress.u_history                373.0       330       423.2     +50.2
    u_power.u_alloc                    370.3        82       424.3     +54.1

Port registers: s_axis -15.7 ps and m_axis +13.2 ps from the mean (bound
43.3 ps). SLVT 1.6% of 110,148 cells; utilization 45.8% over the L.
``make signoff`` ended with success. signoff/pending's clock_skew row,
which both runs read and which excuses nothing in sign-off, is removed
after the run.

Views
-----

``make views -o build/rupa/final.gds`` ran after sign-off in the same
build folder, in 10 minutes (one openroad session a corner). Its check
passes 68 of 68 items; the max and min RC of the SPEF files stay unchecked,
since sign-off's SS and FF files are one extraction (the kit's rule file
has one corner)::

    PASS  lib ss   clock-to-output as the report      worst +14.91 ps at m_axis_tdata[45] late rise (tolerance 15.0 ps, scan_out 30.0 ps); beyond []
    PASS  lib ss   insertion delay as sign-off        417.9 ps with sign-off's port driver against sign-off's 418.3 ps (389.7 ps from the pin)
    PASS  lib ff   insertion delay as sign-off        259.7 ps with sign-off's port driver against sign-off's 259.9 ps (248.6 ps from the pin)
    PASS  lib tt   insertion delay as sign-off        316.7 ps with sign-off's port driver against sign-off's 317.0 ps (299.7 ps from the pin)
    PASS  netlist  masters and connections as the odb 380887 pin connections; 0 masters and 0 instances differ []

Against r30 the stream ports' arcs moved: s_axis_tvalid's setup at SS
from -38.7 to -126.7 ps and its hold from 144.2 to 198.2 ps (FF: 124.9 to
143.3 ps), s_axis_tready's clock-to-output at SS from 693.2 to 766.4 ps,
m_axis_tvalid's from 658.6 to 668.6 ps; the insertion delay grew by 2.7
ps at SS and 2.2 ps at FF. The s_axis port registers sit 15.7 ps before the
mean in r31 and 11.6 ps after it in r30, which accounts for part of the
inputs' move; the rest was not traced path by path. Every arc stays inside
the port budgets, which sign-off's slack group judges. The integration
notes' figures and worked example are r31's.

Verdict
-------

r31 is signed off: SIGNOFF PASS with every sign-off group passing and
every one of the project's own checks passing, so that ``make signoff``
ended with success, from an empty build folder through the ECO stage, GDS
and views. Its worktree moved twice before the stages that each move
changed (the clock tree and the ECO stage), as recorded above; the first
tree, the first ECO stage and the first sign-off that those moves replaced
are recorded here, failed ones included. The worst setup slack, +30.2 ps at
SS, is 10.7 ps below r30's, and the worst slew at SS, 317.0 ps, leaves 3
ps to its limit; both pass.
