.. ===========================================================================
.. r37_cts_hold_margin.rst    Clock tree hold margin of 10 ps, trial to sign-off
.. ===========================================================================

r37 Clock tree hold margin of 10 ps instead of 15, a trial to sign-off
======================================================================

Why
---

The flow repairs hold after the clock tree with a margin of 15 ps
(``HOLD_SLACK_MARGIN`` in flow/config.mk). r28 raised it from 10 ps, when
routing took up to 30 ps of hold from global route's margin on two scan
paths and the ECO stage, which then only swapped flavours, could not mend
them (runs/r29_full_run.rst). Since then the stage has an 8 ps target and a
second step that inserts hold buffers and routes the changed nets. The
15 ps margin brings 6,391 hold buffers at the tree, and a lower one had not
been tried since. r37 tries 10 ps from r36's placed database, through
routing, both ECO steps and sign-off's timing, routing, electrical, clocks
and power groups, with everything else as r36.

How
---

A worktree at aac410d (10ef204's flow, constraints and sign-off
configuration; the later commits add scripts that no stage reads), build/
linked to an empty folder::

    scripts/trial_seed.sh /var/cache/rupa/r36 place
    make HOLD_SLACK_MARGIN=10 flow-grt      # beside r36's tree and global route
    make HOLD_SLACK_MARGIN=10 flow-gds      # after r36's sign-off
    signoff run signoff/rupa.toml --only timing,routing,electrical,clocks -j 10 --out build/signoff/t37
    scripts/own_checks.sh build/rupa
    signoff run signoff/rupa.toml --only power -j 10 --out build/signoff/t37_power

trial_seed.sh copied r36's databases up to placement with their content
stamps and refused to start where this checkout's stamped inputs differed
from r36's (seen to fail once: with a comment appended to flow/rows.tcl it
stopped with "the inputs of stage floorplan differ from the source's").
Global route sets its own margin of 10 ps (flow/grt_margins.tcl), so only
the tree's repair changed. ``openroad -python -exit scripts/hold_buffers.py``
counted the hold buffers of each database by the pins that their chains
feed.

Where the hold buffers go
-------------------------

On r36's tree (15 ps), 6,391 hold buffers, all BUFx2_ASAP7_75t_R, 466 um2 or
3.0% of the standard-cell area, form 5,606 chains; 4,402 of the chains end
on a scan flip-flop's SI pin, a QN-to-SI hop between neighbours of one
chain, and the other 1,204 on functional pins (flip-flop D, SRAM inputs and
logic). The scan hops carry no logic, so at FF their hold slack is the
clock skew between the two leaves against SI's hold time, and most of them
lie between 10 and 15 ps: at 10 ps the tree repaired 1,363 such chains
instead of 4,402, and the functional ones fell from 1,204 to 874.

Before and after
----------------

=====================================  =========================  =========================
Figure                                 r36 (15 ps at the tree)    r37 (10 ps)
=====================================  =========================  =========================
tree: endpoints under the margin       5,373                      1,936
tree: hold buffers                     6,391                      2,714
tree: setup, hold after repair         +0.69 ps, +12.99 ps        +0.63 ps, +8.62 ps
tree: stage time                       1,207 s                    1,166 s
global route: hold endpoints (10 ps)   35                         285
global route: hold buffers             37                         315
global route: setup at SS              +24.2 ps                   +30.2 ps
global route: hold at FF               +10.08 ps                  +9.87 ps
global route: cells, usage, overflow   110,466, 17.08%, 0         107,074, 17.03%, 0
detailed route: passes, router time    5, 34.6 min                8, 37.6 min
detailed route: peak (router's log)    37.4 GB                    37.2 GB
detailed route: wire                   819,019 um                 817,337 um
ECO swaps: hold before, TNS            -4.47 ps, -5.30 ps         -4.68 ps, -13.25 ps
ECO swaps: hold after                  +8.10 ps                   +8.02 ps
ECO swaps: hold, clock, SRAM swaps     32, 2, 1 (2 undone)        82, 5, 1 (12 undone)
ECO buffers                            none under 8 ps            none under 8 ps
hold buffers in the final database     6,428, 468.6 um2           3,029, 220.8 um2
chains ending on SI                    4,404                      1,488
standard-cell area                     15,508 um2                 15,260 um2 (-1.6%)
SLVT share                             1.27%                      1.00%
sign-off setup, func, SS               +39.3 ps                   +35.6 ps
sign-off hold, FF (SS, TT)             +8.10 ps (22.8, 13.7)      +8.02 ps (19.5, 12.8)
sign-off worst slew, SS                291.2 ps                   273.5 ps
sign-off clock slew, TT                32.4 ps                    29.2 ps
sign-off port_skew, SS                 30.7 ps                    30.3 ps
sign-off power, TT, workload           92.58 mW                   92.43 mW
sign-off routing                       0 opens, shorts, rules     0 opens, shorts, rules
own checks                             5 of 5                     5 of 5
own clock_skew: global skew            105.7 ps                   111.3 ps
SRAM leads                             48.7 to 108.2 ps           42.1 to 108.4 ps
longest routed network net             173.9 um                   173.2 um
=====================================  =========================  =========================

r36's column is r36's own run (runs/r36_release_run.rst); r37's sign-off
figures come from ``--only`` runs (SIGNOFF PARTIAL by definition: 9 of 9
groups passed, and power 1 of 1), so r37 is not signed off as a whole: lock,
bench, rtl, equiv, gatesim, drc, lvs, ir and the record were not run on it.
r37's worst setup path at SS is a network write,
u_fft/u_network/write_second[1][0] into write_data[218] (r36: the
network's readout into u_sig/u_demap/tone[7]).

What it shows
-------------

* Half of the hold buffers come from the 5 ps between the two margins
  (at the tree, the chains that end on a scan hop fell by 69%, the
  functional ones by 27%): 3,029 instead of 6,428 in the
  final database, 248 um2 (1.6%) less standard-cell area.
* The routed database needed more of the ECO stage: the swaps took 82
  hold paths instead of 32 and undid 12 swaps, and still reached the 8 ps
  target without a hold buffer. Hold at FF ends 0.08 ps lower; hold at SS
  and TT stays far above the target.
* Setup at SS after the ECO stage ends 3.7 ps lower, although global route
  read 6 ps better; the swaps that slow hold paths took it. Slew and clock
  slew end lower, power 0.15 mW (0.16%) lower: the scan hops' buffers
  switch only when their chain's source flip-flop does, so they cost area
  more than power.
* Detailed routing needed three more passes for two markers, 3 minutes.

Verdict
-------

The 10 ps margin passes every sign-off group that was run on it, with half
the hold buffers and slightly less area and power, at 3.7 ps of setup and
0.08 ps of hold at FF. It rests on the ECO stage's swaps, which r37 ran
without a buffer, so the result depends on how much of the routed hold
loss swaps can take. The flow keeps 15 ps for release 1.5, whose figures
are r36's; adopting 10 ps is a change of the flow's stages that needs a
whole run with sign-off, a new record (``make record``) and a release run
from one commit, which this trial does not replace.
