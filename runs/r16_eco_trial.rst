.. ===========================================================================
.. r16_eco_trial.rst    ECO stage on r14's routed database
.. ===========================================================================

r16 ECO stage on r14's routed database
======================================

r16 runs the ECO stage (flow/eco.tcl, commit 12c549e) on a copy of r14's
routed database. The stage extracts the routed wires with the kit's rules,
reads the result into the slow and the fast corner, repairs slew, hold (10 ps
margin) and setup, legalizes only new and resized cells, removes the wires of
every net on a changed cell and routes again, globally and then in detail.

Its timing before repair, on its own extraction::

    Before repair
    worst slack max -91.40
    worst slack min -7.80
    tns max -2621.68

Sign-off's figures on the same layout were -89.5 ps and -7.8 ps, so the
stage sees the same paths as sign-off, within 2 ps.

First and second attempts
-------------------------

Both ran beside r14's sign-off run. Repair ended at +0.48 ps setup with 0
failing endpoints in the repair's own view, which for the changed nets has no
parasitics (EST-0027, wire-load models)::

    final |  0 |  78 |  0 |  0 |  1 | +0.0% | 0.483 | 0.0 | 0.0 | 0 | u_fft/u_buf0_m0/u_macro/wd_in[84]
    [INFO FLW-0952] 741 cells added, resized or moved; wires of 793 nets removed

The first attempt stopped at the detailed router, which no longer takes layer
limits as arguments (DRT-0509). The stage now sources the platform's
routing-layer settings before its global route and leaves the router's layers
to them. In the second attempt the router's pin access took 12.7 minutes, and
its first iteration was stopped by the machine's memory limit while the
sign-off run held about 10 GB.

Third attempt
-------------

The stage ran again alone after the sign-off run, with the same repair
(38 slew buffers, 632 hold buffers to a 10 ps margin, 78 resized cells, setup
+0.48 ps in the repair's view, 741 changed cells, wires of 793 nets removed).
The router's first iteration behaved as a full route, not as a repair of 793
nets::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        Completing 20% with 1221372 violations.
        Completing 30% with 1394844 violations.

Its memory reached 43 GB, where a memory watcher on the machine, outside the
project, paused it for 30 minutes, since the watcher resumes a process only
once 12 GB are free. After it
resumed, the count of violations kept growing, and the run was stopped. The
count suggests that the router did not take the kept wires of the other
118,000 nets as routed. The cause is not found.

Result
------

No repaired database was written, so the final stage keeps reading the routed
database and r14's sign-off figures stand. The stage's extraction and repair
are usable as they are. The next step is its routing: for example routing the
changed nets with the kept wires fixed, or with fewer threads to stay within
memory.
