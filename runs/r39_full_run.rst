.. ===========================================================================
.. r39_full_run.rst    Full run with the grid, ingress and scan_en changes
.. ===========================================================================

r39 Full run with the grid, ingress and scan_en changes
=======================================================

Why
---

Four changes needed a new layout. The grid readout control let a readout
start while the previous one still cleared row 148 (commit 5326c75), the
ingress rejected a live burst with N = 0 as late (f44f5cf), no signed-off
mode timed scan_en (24e5cbd), and the final and GDS stages were not redone
when their own inputs changed (5b406f7). The bench gained the cases that
show the two RTL faults (69e506d, folded into twelve runs in b47e4eb), and
the views record the scan-enable tree (46b8ef3).

How
---

A worktree at 5b406f7 with build/ linked to an empty folder::

    make flow-gds
    make record
    scripts/own_checks.sh build/rupa
    make views -o build/rupa/final.gds

The worktree was moved to 69e506d, b47e4eb and then 46b8ef3 while
placement and the clock tree ran. Those commits change the bench, the
model, the documents and the view scripts, which no stage reads, so every
stage's stamped inputs stayed those of 5b406f7, and sign-off, own checks
and views ran at 46b8ef3. 12 threads throughout. Helper simulations and a
mutant run shared the machine up to placement. The stages took about 2.3
times r36's on this machine even when nothing else ran (global route 2,014
against 876 s).

Flow
----

=================  ==========  ===========  ==================================================
Stage              Time        Peak memory  Outcome
=================  ==========  ===========  ==================================================
synthesis          634 s       1.2 GB
floorplan          274 s       1.3 GB
placement          2,261 s     2.4 GB       16,453 scan flip-flops in 16 chains of 1,028 and
                                            1,029 (three more than r36: the grid's held bin
                                            count)
clock tree         2,366 s     2.7 GB       mean register arrival 487.3 ps on placement
                                            parasitics; 5,798 hold buffers (r36: 6,391);
                                            after legalisation setup -18.40 ps, hold
                                            +13.59 ps
global route       2,014 s     4.1 GB       379 repeaters on 340 wires over 120 um; no
                                            overflow (16.95% used), 990,290 um; 41 buffers
                                            and 69 hold buffers in repair; setup +11.7 ps,
                                            hold +10.0 ps
detailed route     5,858 s     38.0 GB      no marker after 7 passes (30,973, 3,234, 1,851,
                                            47, 2, 2, 0), 812,386 um, the router's passes
                                            in 87 min, peak 37.1 GB in its log; no antenna
                                            violation
ECO, swaps         522 s       4.2 GB       hold +0.25 to +8.05 ps on the flow's
                                            constraints (40 hold swaps, 1 clock buffer
                                            swap, 2 undone), setup +24.11 ps unchanged, no
                                            slew violator, SLVT 1.23%
ECO, buffers       409 s       2.9 GB       0 hold endpoints under 8 ps (FLW-0940); the
                                            database written back byte for byte, router
                                            not run
final, GDS         172 s       1.0 GB
=================  ==========  ===========  ==================================================

From synthesis to GDS 14,510 s (4.0 h), against 6,156 s for r36 on the
machine before. The final database holds 5,867 hold buffers (BUFx2, 427.7
um2, 2.77% of 15,458.6 um2 of standard cells; r36: 6,428), 4,391 of whose
5,309 chains end on a scan input (scripts/hold_buffers.py).

At the global route, setup is 12.5 ps below r33's +24.2 ps, and after
extraction the ECO stage reads +24.1 ps against r33's +39.3 ps. The tree
stage's repair started from -375 ps at the power stage's clock gate enable
(u_power/u_clock_gate/u_icg/ENA) and ended at +0.007 ps; its worst path at
global route is the same enable. Where the 15 ps went between r33 and r39
was not traced.

Sign-off
--------

``make record`` (``signoff run signoff/rupa.toml --record -j 10``) at
46b8ef3, 3,900 s from the start to its last group (rtl)::

    SIGNOFF PASS rupa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================  ==========================  ==========================
Figure                  r36 (release 1.5)           r39
======================  ==========================  ==========================
setup, func, SS         +39.3 ps                    +24.1 ps
hold, FF, both modes    +8.1 ps                     +8.0 ps
setup, shift, SS        not timed from scan_en      +1,468 ps (scan_en to
                                                    u_power's clock gate SE)
worst slew, SS          291.2 ps                    270.6 ps
clock slew, TT          32.4 ps                     20.1 ps
port_skew, SS           30.7 ps (func)              27.1 ps (func), 46.3 ps
                                                    (shift, bound 250 ps)
IR drop, VDD and VSS    1.16%, 0.81%                1.28%, 1.14%
power, TT               92.58 mW                    92.19 mW
cell area               15,508 um2                  15,459 um2
wire                    819,020 um                  812,386 um
timed endpoints         69,042                      85,518
synthesis cells         100,802                     100,957
======================  ==========================  ==========================

The shift mode now times the functional paths and scan_en as well, which
raises the timed endpoints. Its worst hold path from scan_en is +10.1 ps at
FF on u_fft/u_network/captured[0][204]/SE, the endpoint for which the ECO
stage swapped a clock buffer (FLW-0986). Mutants: 28 of 30 caught (93.3%),
17 of 20 in control, survivors 20, 28, 91, 98 and 109 as before. The run
wrote runs/signoff.csv, which is committed with this record.

Own checks and views
--------------------

``scripts/own_checks.sh build/rupa``: four_state_reset, scan_shift,
physical, floorplan_routed and network_route pass, 5 of 5 (SLVT 1.4%,
utilization 45.8% over the L, SRAM leads 38.8 to 96.3 ps, longest network
net 184.1 um).

``make views -o build/rupa/final.gds`` at 46b8ef3 on r39's database and
sign-off's parasitics: 71 of 71 check items pass. The scan-enable tree reaches the 16,464 SE pins (16,453 scan
flip-flops and 11 clock gates) in 103.6 to 1,228.8 ps at SS, 69.1 to
875.7 ps at TT and 49.4 to 683.9 ps at FF, without derates. The Liberty's
clock-to-output lies within 15.5 ps of the timing report at SS
(scan_out[8], against 30 ps for scan outputs), and the insertion delay
within 0.3 ps of sign-off's (414.1 against 414.4 ps at SS).

Release run
-----------

``make signoff`` at ab70bf4 in r39's worktree, on the same build folder.
No stage input had changed, so no stage was redone; sign-off ran with
``--release -j 10`` beside another flow run on the machine, 3,641 s from
the start to its last group (rtl), with signoff 1.6d as before::

    SIGNOFF PASS rupa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record group passed 18 of 18 items: every one of the 16 main figures
equals the record that the ``--record`` run wrote (setup +24.11 ps, hold
+8.045 ps, power 92.195 mW; cell area printed as 15,459 um2 against
15,458 recorded), within the 2% bar. The own checks passed 5 of 5 again.

The worst setup path at SS in this run's report,
u_ingress/u_nco/stage1_address[3] into stage2_c_negative[2], takes 759.1
ps from clock pin to D; 102.9 ps of that lie in two BUFx16f repeaters in
series (wire23653, wire23652) on the NCO table's address, and the skew
left after the common path's pessimism is removed is 0.2 ps. The records
of r33 to r36 hold no report of their worst paths, so the 15 ps between
r36's +39.3 ps and r39's +24.1 ps was not traced further.

Repeat
------

r40 rebuilt r39 from a clean clone with an empty build folder: equal logs,
DEF, netlist and GDS contents, and its release run gave the same figures;
runs/r40_repeat_run.rst.
