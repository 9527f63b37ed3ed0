.. ===========================================================================
.. r21_eco_incremental_route.rst    ECO stage that routes only changed nets
.. ===========================================================================

r21 ECO stage that routes only the changed nets
===============================================

In r16 the ECO stage's detailed route behaved as a full route on r14's
routed database: about 1.2 million violations at 20% of its first pass and
43 GB. r21 finds the cause on a small routed test bed and changes the stage
(flow/eco.tcl and flow/eco_extract.tcl, commit 873a27c). The stage has not
yet run on the block itself.

Test bed
--------

The test bed is the flow's gcd design on the kit, in 32 chained copies
(15,179 instances, 16,491 nets, slow corner, 1,100 ps clock), placed and
routed by the flow on 3 threads, outside the repository. Each change below
was tried there on 4 threads.

Causes
------

Two faults combine. First, the routed database keeps the global-route guides
of every net (506 of 516 nets on a single gcd, 3,342 guides, the same in the
global-route, routed and final databases), and the detailed router in a new
session routes every net that has guides, whether it is wired or not. A plain
``detailed_route`` on the routed gcd with no change repeated the whole
route::

    [INFO DRT-0169] Post process guides.
    Number of guides: 3342
    Done with 1596 vertical wires in 1 frboxes and 973 horizontal wires ...

This router version has no incremental or start-iteration option.

Second, ``extract_parasitics`` rewrites the wire of every routed net: after
extraction the DEF routing of 506 of 516 gcd nets had changed, and the router
then found those wires broken::

    Completing 40% with 0 violations.
    Completing 50% with 2242 violations.
    Completing 100% with 6243 violations.
    Error: _037_ 1 pin not visited #guides = 23
    Error: checkConnectivity break, net _037_

With the old pattern the test bed showed the same picture as r16: every
guide routed, no violation at 20% of the first pass and 97,951 at 30%.

Further faults met on the way: setup repair removes the wires of every net on
which it tries a move, even where the move is undone (150 of 516 nets on
gcd), so a list of changed cells misses nets; ``global_route
-start_incremental`` ahead of repair stopped rebuffering (RSZ-0074), and
buffer removal stopped on a net that the global router did not hold
(GRT-0013); the clock root's non-default rule made the router flag the
tapered pin segments of kept root nets (16 markers on gcd); and a second
router run in the same session dropped wires of 9 nets that the first had
routed.

Changed stage
-------------

The routed database is extracted in a session of its own, and only its SPEF
comes into the repair session, read into the slow and the fast corner. Repair
keeps its steps (slew and capacitance with 10% margins, hold to 10 ps, then
setup), with estimates from placement for the nets it changes. Setup repair
no longer inserts or removes buffers. A net is routed again when its pins,
the cells on them or its wire changed. Its wire is destroyed and it is handed
to the incremental global route. Every other net loses its guides, and the
clock root its rule, while the router runs, and both come back from a guide
file afterwards. Antenna misses are reported and left to the rules check. The
stage fails when the database has no guides (FLW-967), when a changed net has
no global route (FLW-965) and when a net is left unrouted (FLW-953); each was
seen to fail on a bad input. The stage writes its figures before and after to
5_route_eco.rpt.

Results on the test bed
-----------------------

The old and the new pattern on the test bed, with the flow's own full route
for scale, are compared below.

=================================  ==================  ==================  ==================
Figure                             Flow's full route   Old pattern         New pattern
=================================  ==================  ==================  ==================
guides                             114,753             114,753             11,890 (1,558 nets)
first-pass violations              3,745               97,951 at 30%       585
later passes                       to 0                stopped             18, 4, 0
pin access and detailed route      5:47 and 32:57      stopped at 1:55     3:50 and 8:31
peak memory                        4.6 GB              4.8 GB              5.0 GB
=================================  ==================  ==================  ==================

The stage's own summary on the test bed::

                                   before      after
    worst setup slack (ps)         -95.38     -93.81
    setup TNS (ps)               -4188.00   -3831.00
    worst hold slack (ps)           47.60      47.62
    slew violators                      0          0
    capacitance violators               0          0
    cells changed                              16
    nets routed again                        1558
    router violations                           0

A DEF comparison against the routed database found 15,477 nets identical,
1,014 changed and one new. That the 1,014 all lie among the rerouted nets and
the clock root's nets was not checked net by net. Hold repair was exercised
only on a single gcd (2 buffers, 180 nets routed again, no violation).

Not yet known
-------------

The router's memory on the test bed was that of a full route, since it comes
from pin access and the per-thread workers rather than from the number of
nets. On the block, whose full route needs 35 to 38 GB, the stage may need as
much. Setup repair without buffering can leave long-wire misses that only a
buffer mends. The stage stays on trial, and the final stage still reads the
routed database.
