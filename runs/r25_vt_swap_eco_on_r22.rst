.. ===========================================================================
.. r25_vt_swap_eco_on_r22.rst    ECO by threshold-voltage swaps on r22
.. ===========================================================================

r25 ECO by threshold-voltage swaps on r22's routed database
===========================================================

r22 ended routing with no router marker and missed sign-off by small
amounts: setup -4.4 ps at SS on five endpoints, hold -10.0 ps at FF on 48
endpoints (-4.1 ps at TT, -1.5 ps at SS), and 92 slew pins at SS. The ECO
stage that adds buffers needs the detailed router again, whose first pass
on this block holds the memory of a full route (r23). r25 replaces that
stage with one that needs no router (flow/eco.tcl of commit 85793ec and
its fault fixes before it): every cell of the kit comes in the R, L and SL
flavours with one outline and the same pins, so a swap between flavours
leaves every wire valid.

The stage ran on r22's ``route.odb`` in a build folder of its own
(``make run RUN_SCRIPT=flow/eco.tcl``, 4 threads). The database that it
wrote went through flow/final.tcl, and then through
``signoff run signoff/rupa.toml --only slack,electrical,clocks -j 6`` with
its own output folder. drc, lvs and the other groups were not run on it.

Correlation before any swap
---------------------------

The stage extracts the routed database with the kit's rules, as sign-off
does, and reads the result into both corners by name. Its first line
(FLW-0980) gave r22's sign-off figures to the hundredth::

    [INFO FLW-0980] before: setup -4.45 ps, hold -10.02 ps, 92 slew and 0 capacitance violators

Sign-off had -4.4 ps at SS, -10.0 ps at FF and 92 slew pins at SS.

Tries
-----

=====  ============================================  ===================================================
Try    Script                                        Outcome
=====  ============================================  ===================================================
1      path ends read while swapping                 crashed in the timer's property of a path end that
                                                     a swap had made stale
2      path ends read first; ``replace_cell`` with   stopped: two library cells match a name (slow and
       the name's lib cells                          fast corner)
3      database swap (``swapMaster``)                ran, but the timer lost the extraction of the
                                                     swapped cells' nets: worst setup read -1,559.8 ps
                                                     after the swaps; the same database read again with
                                                     the extraction gave +11.3 ps. Instances with
                                                     brackets in their names were not found by the
                                                     database's name search, so only 9 hold swaps
4      ``replace_cell`` with one library cell,       kept the extraction (the pins' loads stayed as
       cells by the timer's objects, ports skipped   read); stopped on a slack property asked of a cell
5      guards on a cell's outputs                    ran to the end (table below)
=====  ============================================  ===================================================

A diagnostic session on try 3's database showed the worst hold path
(``u_sig/u_demap/estimate_ring[108][7]`` into ``[107][7]``): the launch
register as SDFHx1_ASAP7_75t_R instead of _L moved that path from -10.0 to
-2.8 ps at FF and took 28 ps of its 677 ps of setup slack at SS. The capture
clock on that path arrives 83 ps after the launch clock: the capture
register's leaf buffer hangs 95 um from its level-7 branch buffer, which the
tree builder placed at its branch point next to its parent, so that leaf net
carries 29 fF and delays by 80 ps at FF.

Result of try 5
---------------

The stage's own table (flow's constraints with scan enable free, both
corners, routed extraction)::

                                     before      after
    worst setup slack (ps)            -4.45      11.33
    setup TNS (ps)                   -21.26       0.00
    worst hold slack (ps)            -10.02       0.34
    hold TNS (ps)                   -165.21       0.00
    slew violators                       92         49
    capacitance violators                 0          0
    hold swaps (slower)                              93
    setup swaps (faster)                              3
    slew swaps (faster)                               1
    clock buffer swaps (slower)                       5
    swaps undone                                    113
    SLVT share of cells (%)                       1.13

Hold took six rounds: 83 endpoints under the 3 ps target, then 11, then 10;
the last ten are between 0.3 and 3 ps. About 25 minutes on 4 threads, of
which about 3 for the extraction and 3 for loading.

Sign-off on the ECO database (slack, electrical, clocks only)::

    FAIL  slack        36 of 38 items passed, 538 s
            fail pending/setup/func/SS: nothing fails under the pending row rupa:slack:setup/func/SS: remove the row
            fail pending/hold/*: nothing fails under the pending row rupa:slack:hold/*: remove the row
    OPEN  electrical   7 of 13 items passed, 537 s
            fail slew/func/SS: 49 pins over; worst u_power/g_square[3].u_square/g_part[0].u_compress/_2280_/B 0.4551 ns (at most 0.32)
            fail slew/func/TT: 3 pins over; ...
    OPEN  clocks       8 of 10 items passed, 870 s
            fail slew/func/TT: 85.119 ps (at most 60), u_power/partial_rows[108]$_DFF_P_/CLK; 1 of 16535 pins over
    figures: period_ns=0.8333 setup_slack_ns=0.011331 hold_slack_ns=0.000342

Setup and hold pass in every mode and corner (the slack group fails only on
the two pending rows, under which nothing fails any more).

=========================  ===========  ===========
Sign-off figure            r22          r22 + ECO
=========================  ===========  ===========
setup, worst               -4.4 ps      +11.3 ps
hold, worst                -10.0 ps     +0.34 ps
slew pins at SS            92           49
slew pins at TT, FF        3, 3         3, 3
clock slew, worst (TT)     85.1 ps      85.1 ps
=========================  ===========  ===========

What the stage cannot mend
--------------------------

* Slew: the pins left over are on nets that never switch. The twiddle
  table's 86-load net is an INVx3 whose input is a tie cell, and the
  squarer's compressor net is a MAJx2 whose inputs are tie cells through two
  levels of gates (the timer's constant values are 0 and 1 along them, and
  no timed path runs through them). Synthesis keeps the units' hierarchy,
  so a constant at a module's port is not propagated into it; the
  resizer's slew repair at global route leaves these nets alone (a second
  pass after timing repair, tried on r22's global-route database, found
  none of the 93 violators). Their fix is at synthesis or a constant sweep
  before placement, neither in this run.
* Clock slew: u_power/partial_rows[108] is clocked straight from a level-2
  net of the power stage's gate copy 2, 94 um from its BUFx12 driver,
  beside nine leaf buffers and a dummy load. Its slew is the wire's; a
  swap of the driver cannot mend it.
