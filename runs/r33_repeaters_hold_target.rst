.. ===========================================================================
.. r33_repeaters_hold_target.rst    Long-wire repeaters and an 8 ps hold target
.. ===========================================================================

r33 Long-wire repeaters and an 8 ps hold target
===============================================

r32 was signed off with two thin margins: 3 ps of slew at one network
write register (316.9 ps against 320 ps at SS) and 3.0 ps of hold at FF on
three network paths. A chip's flat timing can read hold inside a block a
few ps worse than the block's own sign-off, so 3 ps leaves the integrator
little. r33 carries one fix for each, tried on r32's databases first, and
runs ``make signoff`` and ``make views`` from a clean checkout of one
commit, f3ba7d5, with an empty build folder.

Slew on the network's long write wires
--------------------------------------

r32's routed database was timed in OpenROAD with sign-off's SS extraction
(2 threads, a build folder of its own). 121 pins lie over 250 ps. The same
pins were then timed on r32's global-route database with the flow's
global-route parasitics, the slow-corner wire correction included. The
pins fall into two groups. The high-fanout nets (about 40 pins each, under
25 um across) routed within 1% of their estimate. The network's write
registers, each fed by a two-pin wire of 125 to 160 um, routed 1.27 to 1.59
times their estimate:

==========================================  ========  ============  =====  ======
Pin (u_fft/u_network/...)                   Routed    Global route  Ratio  Span
==========================================  ========  ============  =====  ======
write_data[125]/D                           316.9 ps  244.8 ps      1.29   156 um
write_data[168]/D                           297.9 ps  195.5 ps      1.52   134 um
write_data[497]/D                           295.7 ps  217.6 ps      1.36   149 um
write_data[194]/D                           289.6 ps  195.6 ps      1.48   139 um
write_data[479]/D                           284.9 ps  203.2 ps      1.40   126 um
write_data[149]/D                           259.9 ps  204.5 ps      1.27   139 um
write_data[165]/D                           257.0 ps  161.5 ps      1.59   128 um
==========================================  ========  ============  =====  ======

Span is the half perimeter of the net's pins. The wire of write_data[125]
(net11892) was routed on M3 for 152 um, with short M2 jogs, as its guide
gave. Sign-off's extraction gives it 5.14 kohm and 30.0 fF, 23.9 fF of it
coupling to the neighbouring bus wires, where the estimate counts 0.154 fF
per um of M3 (23.4 fF). The write registers stand at the buffer macros'
pin edges by design (specification 6.4), so these wires are long, parallel
and two-pin. The resizer saw them inside its 20% margin (256 ps) and left
them. On the global-route database 48 nets span more than 100 um with a
sink slew over 200 ps.

A repeater on every wire over 120 um, inserted before global route by
``repair_design -max_wire_length 120`` on placement parasitics and
legalised there (flow/grt_prepare.tcl), was tried on r32's clock tree
database at 12 threads. The resizer found 331 long wires and inserted 391
buffers in 351 nets (RSZ-0065 notes that a limit under 151 um adds wire
delay on its model). The global route that followed matched r32's:

=============================  ============  ============
Global route                   r32           trial
=============================  ============  ============
worst setup, slow corner       +24.5 ps      +24.2 ps
worst hold, fast corner        +10.1 ps      +10.1 ps
setup endpoints repaired       2,149         2,155
hold buffers                   51            37
usage, overflow                17.08%, none  17.08%, none
wire length                    995,796 um    996,838 um
nets over 100 um above 200 ps  48            7
=============================  ============  ============

Hold target of the ECO stage
----------------------------

r32's ECO stage repaired hold to its target of 3 ps, and sign-off found
three network paths at +3.0 to +3.2 ps at FF. The stage was run again on a
copy of r31's routed database (the same netlist and extraction as r32's)
with a target of 8 ps. It took 37 hold swaps and 9 clock buffer swaps in
three rounds (FLW-0981: 37, 3 and 1 endpoints under 8 ps), and setup stayed
at +30.22 ps. Every register path reached 8 ps. The one endpoint left is
the input port path s_axis_tuser[0] into u_ingress/port_entry[32], at
+3.46 ps, whose leaf and upper clock buffers are SLVT already (FLW-0988)
and whose data side has no cell left to slow. Port paths are timed at the
chip against the block's Liberty view, so the flat-timing allowance does
not apply to them. The target is 8 ps from commit f3ba7d5 on.

Run
---

The worktree was checked out at f3ba7d5 beside the main checkout, with
build/ linked to an empty folder in the cache, and ``make signoff`` and
``make views -o build/rupa/final.gds`` ran there on 12 threads. Synthesis
differs from r32's only in the source paths that it records, and the
floorplan and placed databases are byte for byte r32's.

=================  ==========  ===========  ==================================================
Stage              Time        Peak memory  Outcome
=================  ==========  ===========  ==================================================
synthesis          255 s       1.2 GB       100,802 cells mapped, as r32
floorplan          105 s       1.3 GB       as r32
placement          860 s       2.4 GB       as r32
clock tree         952 s       2.7 GB       leads and aims as r32 (FLW-0957, FLW-0969)
global route       669 s       4.0 GB       391 repeaters in 351 nets (RSZ-0038), then the
                                            figures of the trial above
detailed route     2,318 s     37.8 GB      no marker after 5 passes (30,175, 3,154, 2,007,
                                            21, 0), 34.6 min in the router's passes (r32:
                                            35.1 min, 7 passes); 819,019 um
ECO                208 s       4.2 GB       hold -4.47 to +8.10 ps, setup +39.29 ps (table
                                            below)
final, GDS         62 s        1.0 GB
=================  ==========  ===========  ==================================================

From synthesis to GDS 5,429 s (1.5 h). The ECO stage's table::

                                     before      after
    worst setup slack (ps)            39.29      39.29
    setup TNS (ps)                     0.00       0.00
    worst hold slack (ps)             -4.47       8.10
    hold TNS (ps)                     -5.30       0.00
    slew violators                        0          0
    capacitance violators                 0          0
    pins within 20.0 ps of slew           0          0
    hold swaps (slower)                             32
    setup swaps (faster)                             0
    slew swaps (faster)                              0
    clock buffer swaps                               2
    SRAM clock buffer swaps                          1
    swaps undone                                     2

Routed hold before the stage was -4.47 ps (r32: -12.32 ps), and one round
of swaps took every endpoint to 8 ps (FLW-0981: 33 endpoints under 8 ps,
34 cells changed). The two clock buffer swaps mended a scan path into
u_ingress/u_nco/stage3_imag[43] (5.26 to 13.42 ps, FLW-0986). The lead
step moved u_grid.u_bank0 from 118.2 to 108.2 ps (FLW-0984), as in r32.

Sign-off
--------

``signoff run signoff/rupa.toml --record -j 10`` (about 1,790 s, rtl last)::

    SIGNOFF PASS rupa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================  ============================  ============================
Figure                        r32                           r33
============================  ============================  ============================
setup, func, SS / TT / FF     +30.2 / +179.1 / +218.4 ps    +39.3 / +138.4 / +190.0 ps
hold, func and shift, FF      +3.0 ps                       +8.1 ps
hold, SS / TT                 +19.5 / +14.1 ps              +22.8 / +13.7 ps
worst slew, SS                317.0 ps                      291.2 ps
worst slew pin                u_fft/u_network/              u_fft/u_network/
                              write_data[125]/D             _24720_/Y
clock pin slew, TT            29.0 ps                       32.4 ps
port_skew, SS                 34.6 ps                       30.7 ps
IR drop VDD / VSS             1.09% / 0.82%                 1.16% / 0.81%
power, TT, workload           92.5 mW                       92.6 mW
cell area                     15,451 um2                    15,508 um2
placed cells                  110,148                       110,466
rtl points on random cycles   70 of 51,349                  71 of 51,349
============================  ============================  ============================

Coverage (98.5% of lines, 98.35% of branches), mutants (93.3%, 85% in
control), the bench and every other group repeat r32's. The worst hold
path at FF is u_fft/u_network/write_group[1][28] into write_data[252]
(+8.1 ps), and the input port path that the trial left at +3.46 ps is no
longer among the five worst. The worst slew pin is now the output of a
network gate, u_fft/u_network/_24720_/Y, at 291.2 ps, 28.8 ps inside the
limit and outside the ECO stage's 20 ps margin. Setup at TT and FF lies 41 and 28 ps lower than r32's, on
paths far inside the limit.

Own checks and views
--------------------

``scripts/own_checks.sh``: 5 passed, 0 failed. SRAM leads 48.7 to 108.2 ps
after the ECO stage (within 30 to 120 ps), port registers s_axis -18.3 ps
and m_axis +11.0 ps from the mean, global skew 105.7 ps, longest routed
network net 173.9 um (u_fft/u_network/net15262; r32: 176.1 um), scan shift
through 16 chains, four-state reset 4 of 4. ``make views`` took 5.3
minutes, and its check passes 68 of 68 items: the Liberty's clock-to-output
within 14.9 ps of the timing report at SS, its setup and hold arcs within
0.5 ps, insertion delay 390.3 ps at SS and 249.1 ps at FF from the pin
(sign-off 418.4 and 260.3 ps with its port driver). The max and min RC of
the SPEF files stay unchecked, since the kit's extraction has one corner.

Verdict
-------

r33 is signed off from one commit and an empty build folder: SIGNOFF PASS,
own checks 5 of 5, views 68 of 68. Hold at FF rose from +3.0 to +8.1 ps,
the worst slew fell from 317.0 to 291.2 ps, and setup at SS rose from
+30.2 to +39.3 ps. The figures that the README and the integration notes
give are r33's.
