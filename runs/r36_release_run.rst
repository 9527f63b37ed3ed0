.. ===========================================================================
.. r36_release_run.rst    Release run of one commit on a replaced machine
.. ===========================================================================

r36 Release run of one commit on a replaced machine
===================================================

The machine that made r33 to r35 was replaced by a new one of the same kind
(15 cores, 48 GB, the same installed tools: OpenROAD 26Q2, Yosys 0.69,
signoff 1.6d), which started with an empty cache. r36 runs ``make signoff``
and then ``make views`` from a clean checkout of one commit, 10ef204, with
an empty build folder, so that flow, sign-off, own checks and views come
from one commit, on the new machine. 10ef204 keeps the RTL, bench, flow,
constraints and sign-off configuration of 7b37141, whose sign-off r35 ran.

Flow
----

Worktree at 10ef204, build/ linked to an empty folder in the cache,
``make signoff`` on 12 threads. The clock tree and global route stages
shared the machine with r37's clock tree and global route (runs/r37_cts_hold_margin.rst),
one to three threads busy for most of the time.

=================  ==========  ===========  ==================================================
Stage              Time        Peak memory  Outcome
=================  ==========  ===========  ==================================================
synthesis          237 s       1.2 GB
floorplan          125 s       1.3 GB
placement          932 s       2.4 GB
clock tree         1,207 s     2.7 GB       5,373 hold endpoints under the 15 ps margin,
                                            6,391 hold buffers; setup +0.69 ps, hold
                                            +12.99 ps after repair, as r33
global route       876 s       4.0 GB       391 repeaters on 351 wires; 996,838 um;
                                            37 hold buffers; setup +24.2 ps, as r33
detailed route     2,320 s     38.3 GB      no marker after 5 passes (21 violations after
                                            the third), 819,019 um, the router's passes
                                            in 34.6 min, peak 37.4 GB in its log, as r33
ECO, swaps         248 s       4.2 GB       r33's table: hold -4.47 to +8.10 ps, setup
                                            +39.29 ps, 32 hold, 2 clock and 1 SRAM clock
                                            buffer swaps, SLVT 1.27%
ECO, buffers       142 s       3.0 GB       0 hold endpoints under 8 ps (FLW-0940); the
                                            database written back byte for byte, router
                                            not run
final, GDS         70 s        1.0 GB
=================  ==========  ===========  ==================================================

From synthesis to GDS 6,156 s (1.7 h), against 6,561 s for r35, whose route
shared the machine with a sign-off run.

The cache of the old machine went with it, so r36's databases could not be
compared with r35's byte for byte. Every figure that the stages print and
that r33's and r35's records give is the same: the tree's hold buffers and
slacks, global route's repeaters, wire length and repair, the router's
passes and wire length, and the ECO stage's whole table, SRAM leads
included. The SHA-256 digests of r36's results are listed below, so that a
later run can be compared byte for byte.

Sign-off
--------

``signoff run signoff/rupa.toml --release -j 10``, as ``make signoff`` runs
it::

    SIGNOFF PASS rupa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record group passes 18 of 18: every recorded figure equals
runs/signoff.csv, which r33 wrote on the old machine (setup 0.039288 ns,
hold 0.008096 ns, power 92.583 mW, wire 819,020 um, 100,802 synthesis
cells, 69,042 timed endpoints). The items read as r35's: setup +39.3 ps at
SS (u_fft/u_network/readout_half into u_sig/u_demap/tone[7]), +138.4 ps at
TT and +190.0 ps at FF (u_output/slot[1][25] to scan_out[14]); hold +22.8 ps at SS, +13.7 ps at TT and
+8.1 ps at FF, both modes; worst slew 291.2 ps at SS on
u_fft/u_network/_24720_/Y; clock slew 32.4 ps at TT; port_skew 30.7 ps at
SS against 41.7; IR drop 1.16% (VDD) and 0.81% (VSS); power 92.58 mW at TT;
drc 258 rules with no marker; lvs 7 of 7; rtl 71 of 51,349 compare points
on 20,000 random cycles. The last group, rtl, ended 1,968 s after the start
(r35: 2,143 s beside a CI run).

Own checks and views
--------------------

``scripts/own_checks.sh``: four_state_reset, scan_shift, physical,
floorplan_routed and network_route pass, 5 of 5.

``make views -o build/rupa/final.gds`` built every view from r36's database
and sign-off's parasitics in 3.5 minutes, and its check passes 68 of 68
items: the Liberty's clock-to-output within 14.89 ps of the timing report
at SS (6.67 ps at FF, 9.57 ps at TT), the insertion delay within 0.4 ps of
sign-off's (418.0 against 418.4 ps at SS, 260.1 against 260.3 ps at FF).
The SPEF files' max and min RC stay unchecked, since the kit's rule file
has one corner.

SHA-256 of r36's results
------------------------

synth.v carries the worktree's path in its source attributes, so its digest
holds only for a worktree at /work/wt_r36.

==================  ==================================================================
File                SHA-256
==================  ==================================================================
synth.v             d082a982f5657e6956d2bb8df8ddb03f514bf5a33a04c90ebe654f45cc6f9e88
placed.odb          ca16ff5f4afa505ea640a4a6df9a3b3b2bb68adf86c5664feac9c6aa5fc96528
cts.odb             7f6f77e18f8c259edc8d727911fcbd3acc7e45558493178408475deb5a20df06
grt.odb             c2347fbb8325aa27f9946e40ef66f83a7391d04eb0a29cfbe31610985a39168b
route.odb           677d3f36c89777721ef4fa9d2cdb90662fe585dc64c64d4523ee92d2ccdd9f4a
eco.odb             68b773d00a6b646902dedaaa7fb1b06117143a612f0f42362aa172885404e0b1
eco_buffer.odb      68b773d00a6b646902dedaaa7fb1b06117143a612f0f42362aa172885404e0b1
final.odb           65b4bdcf5ff906355c1663b5131e3bd6f7873b648cc78a32332cf3058e63c2c3
final.v             a4e017fec1a0840edf43f4ccddd7cc358550945a8d08d68d922716ed3ba2b099
views/rupa.lef      d30cc303a8d3e0edcffefe18ad0999b7ad9310aaded89f359c05b758b10b2995
views/rupa_ss.lib   0184dc505f6b438aaea7777aa6411a10ab24bac4bd2c13ff64183b9474a16fa9
views/rupa_ff.lib   0b0de8afae6e25376295d1aa59631fb6087eaf871c70c4073dcfc542763342b5
views/rupa_tt.lib   ae9dd6b5cd29bb904ee6c5ae7d42ba0a217d689f535f1f635157ab2ba5bfd664
views/rupa.v        2dbad3eed196f8cc45c83145abbbe959f8964a89184249b1a3e305acb823cbf5
==================  ==================================================================

Verdict
-------

r36 is signed off at the release bars from one commit on a new machine:
flow, ``signoff run --release`` (SIGNOFF PASS, 29 groups, record 18 of 18),
own checks 5 of 5 and views 68 of 68 all ran from a clean checkout of
10ef204 with an empty build folder. It repeats r33's and r35's figures
exactly, so the committed files rebuild the released block on a replaced
machine.
