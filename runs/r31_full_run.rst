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
the tree ran three times (bb774bd, c32787a, 436c71e; above), and every
later stage at 436c71e, which differs from bb774bd in flow/cts_repair.tcl
and the specification alone, so that no earlier stage was redone (content
stamps). ``make views -o build/rupa/final.gds`` followed in the same build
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
ECO                239 s       4.0 GB       hold -12.32 to +3.02 ps, setup +30.22 ps kept
                                            (table below)
final, GDS         see below   1.0 GB
=================  ==========  ===========  ==================================================

The first tree at bb774bd took 631 s. The router's first two passes took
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
