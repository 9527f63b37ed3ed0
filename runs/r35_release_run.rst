.. ===========================================================================
.. r35_release_run.rst    Release run with the hold-buffer ECO stage
.. ===========================================================================

r35 Release run with the hold-buffer ECO stage and the release bars
===================================================================

Commit 5c10ffc put the hold-buffer ECO stage (flow/eco_buffer.tcl,
runs/r34_hold_buffer_eco.rst) into the path to GDS, between the swap stage
and the final views, and made ``make signoff`` apply sign-off's release bars.
r35 runs the flow from a clean checkout of that commit with an empty build
folder, then sign-off, the project's own checks and the views.

Flow
----

The worktree was checked out at 5c10ffc with build/ linked to an empty folder
in the cache, and ``make signoff`` ran there on 12 threads. The clock tree
and global route stages shared the machine with the sign-off run of r34
(3 threads), so their times are longer than r33's.

=================  ==========  ===========  ==================================================
Stage              Time        Peak memory  Outcome
=================  ==========  ===========  ==================================================
synthesis          307 s       1.2 GB       the netlist differs from r33's only in the
                                            source paths that it records
floorplan          123 s       1.3 GB       byte for byte r33's database
placement          1,037 s     2.4 GB       byte for byte r33's database
clock tree         1,173 s     2.7 GB       byte for byte r33's database
global route       886 s       4.0 GB       the same repair, usage and wire figures as r33
detailed route     2,671 s     38.6 GB      no marker after 5 passes, as r33 (39.5 min in
                                            the router against 34.6)
ECO, swaps         190 s       4.2 GB       r33's table: hold -4.47 to +8.10 ps, setup
                                            +39.29 ps, 32 hold, 2 clock and 1 SRAM clock
                                            buffer swaps
ECO, buffers       113 s       3.0 GB       0 hold endpoints under 8 ps (FLW-0940); the
                                            database written unchanged, router not run
final, GDS         62 s        1.0 GB
=================  ==========  ===========  ==================================================

From synthesis to GDS 6,561 s (1.8 h). The buffer stage wrote the swap
stage's database back byte for byte. The final netlist equals r33's byte
for byte, and the final SPEF differs from r33's only in its date line.

Sign-off
--------

The sign-off command in 5c10ffc's Makefile was ``signoff run ... --record
--release``, and the tool refused it before it ran any check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks then ran (5 passed) and ``make signoff`` ended with an
error, since sign-off gave no SIGNOFF PASS. Commit 7b37141 runs sign-off
with ``--release`` alone, which also compares the main figures with the
committed record, and moves ``--record`` to a target of its own
(``make record``). The Makefile is no stage's input, so ``make signoff`` in a
checkout of 7b37141 with build/ linked to r35's folder found every stage
current by its content stamps, ran no flow stage, and ran sign-off and the
own checks on r35's database::

    SIGNOFF PASS rupa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record group, not applicable in r33's ``--record`` run, passes 18 of 18:
every recorded figure equals runs/signoff.csv, which r33 wrote. Every other
item of every group reads as r33's word for word, except for the build
folder's name in the paths of its reports: setup +39.3 ps at SS, hold
+8.1 ps at FF in both modes, worst slew 291.2 ps at SS, power 92.6 mW at TT,
IR drop 1.16% (VDD) and 0.81% (VSS), 71 of 51,349 rtl points on random
cycles (runs/r33_repeaters_hold_target.rst has the table). Sign-off took
2,143 s, rtl last (r33: 1,785 s), beside a CI run of 7b37141 from a clean
clone with an empty home folder, which passed 8 of 8 steps in 27 min 52 s.

Own checks and views
--------------------

``scripts/own_checks.sh``: 5 passed, 0 failed, as in r33.

``make views -o build/rupa/final.gds`` built every view from r35's database
and sign-off's parasitics, and its check passes 68 of 68 items, as in r33.
The LEF, the three Liberty files, the netlist, the port module and both SDC
files equal r33's byte for byte. The two SPEF files differ from r33's only
in their date line, and the GDS only in the date stamps of its library and
255 structure headers: with those records left out, its stream equals
r33's.

Verdict
-------

r35 is signed off at the release bars: SIGNOFF PASS with 29 groups, the
record among them, own checks 5 of 5. Its flow ran end to end from an empty
build folder at 5c10ffc and its sign-off at 7b37141, which differs from
5c10ffc in documents and the Makefile's sign-off lines only. It repeats r33's database and
figures exactly, so the hold-buffer stage is in the signed-off path without
having changed anything on this block; its working case is r34.
