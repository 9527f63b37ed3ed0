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

The stage was run again alone after the sign-off run. Its result is given in
the section below.

Result
------

Not finished at the time of this record.
