.. ===========================================================================
.. r40_repeat_run.rst    Repeat of r39 from a clean checkout
.. ===========================================================================

r40 Repeat of r39 from a clean checkout
=======================================

Why
---

r39 was a new layout that had been built once. r40 repeats it from a clean
clone with an empty build folder, to show that its figures rebuild from the
committed files alone.

How
---

A clone of e5e2191 (whose stage inputs are those of 5b406f7, r39's flow
commit) at /work/wt_r40, build/ linked to an empty folder::

    make flow-gds
    make signoff

The clone was brought to 6f4d2d5 after the GDS stage; the commits between
change the documents and the landing checks' placement hook, which no stage
reads, so ``make signoff`` redid no stage. 12 threads throughout. The
release sign-off of r39 (first hour), two landing-check runs and a
placement of the landing checks shared the machine with the flow.

Flow
----

Every stage's log equals r39's line for line, apart from the folder's
name, run times and memory. From synthesis to GDS 14,241 s (4.0 h; r39:
14,510 s), detailed routing 5,758 s with a peak of 37.7 GB.

The results compare with r39's as follows.

=================  =====================================================
Result             Against r39
=================  =====================================================
synth.v            equal once the folder's name in the source attributes
                   is replaced
floorplan.odb      byte for byte
placed.odb         byte for byte
cts.odb            byte for byte
grt.odb            other bytes; its DEF (placement, nets, pins) is
                   byte for byte, and so is every net's list of route
                   guides, in order
route.odb          other bytes (not read further)
eco.odb            other bytes (not read further)
eco_buffer.odb     byte for byte equal to r40's eco.odb, as in r39
final.odb          other bytes; its DEF, with every routed wire and via,
                   is byte for byte
final.v            byte for byte
final.sdc          byte for byte
final.gds          strmcmp finds no difference; the 2,008 bytes that
                   differ all lie in the dates of the BGNLIB record and of
                   the 250 BGNSTR records
=================  =====================================================

What in the databases' binary form differs after global routing was not
traced; every reading of them that the flow, the views and sign-off take
(DEF, netlist, constraints, GDS) is equal.

SHA-256 of r40's results
------------------------

==================  ==================================================================
File                SHA-256
==================  ==================================================================
synth.v             dd1f6412480d4c03c556a8e7d6e6faee6ed8160758214a829a62d1f149f62734
floorplan.odb       4b50c39b71ed642b8aed9a696cb5a3cccf7239c1bbf11ab17931c99174c64cb7
placed.odb          df21bf8f549043ddd5c913d70875cecf6df7e592526de9b9cde1a95f412d9885
cts.odb             d6cecac7696651a8eac7b9bbfe356c1f0f65c23e456dfd788a01f4dedc29c227
grt.odb             bc389202fc0b3901f35e90e097427639ea6dad2d97cb84f5026a963149cfa6b5
route.odb           a069e025ba4c009549f06086744e9b3483dd8c84cc353b8f349f5aec623ba9db
eco.odb             b9ac0827cab6d68bf1b021108825a4d61f1914b720eb89107c68b3268b27a335
eco_buffer.odb      b9ac0827cab6d68bf1b021108825a4d61f1914b720eb89107c68b3268b27a335
final.odb           4ae7c5c195d3392d0ebb6f9901302b1ee2f41eb812c758cf573d970fa0767f54
final.v             825f2a87b59225a6938766f9b4bc63c5ab51f6060035762bf7ced2e56f6bf8aa
final.gds           a214a6ceed9c0ac88ee5744d507d281875f7b01e3202b4ef25ea45b74e8b6d8f
==================  ==================================================================

synth.v's digest holds only for a clone at /work/wt_r40, and final.gds's
only for its dates.

Sign-off
--------

``make signoff`` at 6f4d2d5 (``signoff run signoff/rupa.toml --release -j
10`` and the own checks), alone on the machine after its first 10
minutes, 3,452 s from the start to its last group (rtl), signoff 1.6d::

    SIGNOFF PASS rupa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record group passed 18 of 18. Of the 90 figures in its report, 89
equal those of r39's release run; the 90th is the RTL simulation's run
time (27.0 s against 29.2 s). The own checks passed 5 of 5. ``make views``
was not run on r40, since its inputs (final database, netlist, GDS
contents, sign-off's parasitics) equal r39's.
