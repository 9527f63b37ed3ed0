.. ===========================================================================
.. r38_buffer_step_12ps.rst    The hold-buffer ECO step with 52 buffers
.. ===========================================================================

r38 The hold-buffer ECO step at a 12 ps target on r36's database
================================================================

Why
---

The ECO stage's buffer step (flow/eco_buffer.tcl) had routed one case on
the block, one buffer and two nets (r34). On r35, r36 and r37 the swaps
left nothing under its 8 ps target, so it ran no router. r38 raises the
step's target to 12 ps on r36's swapped database, where 78 hold endpoints
lie between 8.10 and 12 ps, to see the step insert and route tens of
buffers.

How
---

::

    scripts/trial_eco_buffer.sh /var/cache/rupa/r36 SCRATCH 12

The script copies r36's eco.odb and route.sdc into a flow folder of its
own and runs a copy of flow/eco_buffer.tcl with only the target line
changed, through the flow's ``run`` target with the stage's settings
(12 threads). Nothing else ran on the machine meanwhile. r38a ran the step
of 10ef204, r38b the step of 1fdf122 (below).

r38a: the step of 10ef204
-------------------------

::

    [INFO FLW-0940] 78 hold endpoints under 12 ps, worst 8.10 ps
    [INFO RSZ-0032] Inserted 52 hold buffers.
    [INFO FLW-0952] 78 cells added, resized or moved; 159 nets routed again
    ...
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0267] cpu time = 03:25:50, elapsed time = 00:20:48, memory = 36351.55 (MB), peak = 40440.68 (MB)
    [WARNING FLW-0944] 19 router violations after the repair

The incremental global route and pin access (2.7 min, 6.2 GB) went through.
The detailed router's first pass left 105 violations; by the 12th pass 3
were left, and from there the count rose and fell between 3 and 19 until
the 30th pass ended with 19: 12 end-of-line keep-out, 2 end-of-line
spacing, 2 metal spacing and 3 shorts, all on M2 to M4 in one patch of
about 10 x 23 um (x 181 to 191 um, y 88 to 112 um) where u_fft's network
meets u_sig's demapper. Each marker names a changed net against a net that
kept its wire: u_fft/u_network/_01234_ against _01290_, u_sig/_0083_
against net20705, u_fft/u_network/_01235_ against u_sig/u_demap/_2522_.
A kept net holds its old wire while the router runs, so in that crowded
patch the new wires had nowhere to go. The step then only warned, wrote
the database with the 19 violations and ended with success; the flow would
have gone on to the final stage and GDS, and only sign-off's routing group
would have caught it. Its report::

                                       before      after
    worst setup slack (ps)              39.29      39.29
    worst hold slack (ps)                8.10       7.98
    hold endpoints under 12 ps             78          1
    cells added or resized                            78
    nets routed again                                159
    router runs                                        1
    router violations                                 19

Worst hold fell from 8.10 to 7.98 ps while 77 of the 78 endpoints rose over
12 ps: the endpoint that stayed under the target is not the one that was
worst before, and the rerouted wires moved it.

Fix, commit 1fdf122
-------------------

* When the router ends with violations, every net named in them that kept
  its wire loses it and the router runs again, as the step already did for
  a net that the router stops on for want of an access point; up to three
  router runs in all.
* Violations left after that stop the step (FLW-0944 is now an error) and
  no database is written, so that ``make signoff`` stops at the stage
  instead of at sign-off.

The stage's inputs changed, so it runs again in every build. On r36's
swapped database, in a build seeded by ``scripts/trial_seed.sh
/var/cache/rupa/r36 eco``, ``make flow-eco-buffer`` at 1fdf122 ran it in
144 s: nothing under 8 ps, no router run, and eco_buffer.odb byte for byte
r36's, so r36's final database, sign-off and views stand for 1fdf122.

r38b: the step of 1fdf122
-------------------------

The same 52 buffers and 159 nets, the same first router run (20.8 min in
r38a, 22.7 min here) and the same 19 violations. Then::

    [WARNING FLW-0943] 19 router violations remain; 13 more nets lose their wire: u_fft/u_network/_01234_ u_fft/u_network/_01290_ u_sig/_0083_ net20705 u_fft/u_network/_01235_ u_sig/u_demap/_2522_ u_sig/u_demap/_0139_ u_sig/u_demap/_3509_ net16407 net12043 u_sig/u_demap/_2038_ net15461 u_sig/u_demap/_2531_
    ...
    [INFO DRT-0199]   Number of violations = 115.
    ...
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0267] cpu time = 03:22:49, elapsed time = 00:19:38, memory = 37096.11 (MB), peak = 40476.32 (MB)
    [ERROR FLW-0944] 19 router violations after 2 router runs (5_route_eco_buffer_drc.rpt); the database is not written

The second router run routed the changed nets and the 13 freed ones again
from the start (115 violations after its first pass) and ended with the
same 19 markers, of the same kinds, at the same coordinates, between the
same pairs of nets. Every net they name had lost its wire by then, so the
step made no third run and stopped, as 1fdf122 intends: the new stop is
seen to work on a real case, and the flow would end at this stage instead
of in sign-off. The step took 57 minutes and peaked at 40.5 GB.

Markers that come back unchanged after both nets of each pair were routed
afresh do not depend on the router's choices; they point at the cells'
pins, where the legalizer put some of the 52 buffers in that crowded patch
beside the network's write registers and the demapper. Reading each
marker's cells against the placement was not done in this session. The
fixes to try next are padding round the new buffers before their
legalization, or keeping them out of such a patch, and freeing the nets of
the cells next to a marker rather than the marked nets alone.

Verdict
-------

The buffer step routes one buffer (r34) but not 52 in one crowded patch:
19 markers stay, and since 1fdf122 the step stops there instead of writing
a database with them. The release is not touched: on r35, r36 and r37 the
step had nothing under 8 ps and ran no router, and its rerun at 1fdf122 on
r36's database wrote it back byte for byte. The step's reroute after an
access-point stop (DRT-1231) has still not occurred on the block.
