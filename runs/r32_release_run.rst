.. ===========================================================================
.. r32_release_run.rst    Release run from one commit, and ECO guards
.. ===========================================================================

r32 Release run from one commit, and ECO guards
===============================================

r31 was signed off, but its stages ran at three commits (bb774bd through
placement, 436c71e for the tree and routing, a96c501 from the ECO stage on),
since the worktree moved while the run went on. r32 runs ``make signoff``
and ``make views`` once, from a clean checkout of one commit, 5bd5a5b, with
an empty build folder. That commit carries one change to the flow, in the
ECO stage's guards, which was found and tried on r31's routed database
first.

ECO guards
----------

r31's ECO stage read a worst setup slack of -1,848 ps after clock buffer
swaps on the FFT's engine clock tree, while its after column and sign-off
gave +30.2 ps. The stage was run again on a copy of r31's routed database
with the extraction of r31, in a build folder of its own (2 threads), with
lines added that print the timer's figures beside each swap. After the
first clock buffer swap (clkbuf_leaf_331_clk_regs to BUFx12_ASAP7_75t_R),
``worst_slack -max`` read -1,839.08 ps (slow corner; fast -1,303.02 ps),
while ``report_checks -path_delay max`` on the same state gave +30.22 ps on
u_fft/second_token[2] into u_fft/u_network/second_chain[0][253], the path
that sign-off reports. ``total_negative_slack -min`` agreed with the sum
over the enumerated hold path ends at every swap. The stale figure is
therefore the timer's cached worst slack, read after the pin slack queries
by which each swap is judged. The stage's guard compares the worst setup
before and after a swap, and in r31 it read the stale figure from the first
clock buffer swap on, so that three later clock buffer swaps were taken
without a working setup guard. A fourth run that asked for the worst slack
right after every swap never read a stale figure, which points at the
timer's incremental update. Its internal cause was not traced further.

Commit 5bd5a5b changes flow/eco.tcl as follows.

* The clock buffer and SRAM lead guards take the design's worst slack and
  its hold TNS from the path ends that ``find_timing_paths`` enumerates
  (proc design_worst and design_tns), not from the timer's cached figures.
* Unconnected outputs (a dummy load and one clock buffer without a net)
  no longer pass NULL to the timer, so the STA-0101 lines of r31's stage
  are gone.
* The slew step repairs to 20 ps inside the library's 320 ps limit and
  reports the pins within that margin.

On r31's routed database the changed stage took the same 19 swaps to the
same figures (setup +30.22 ps, hold +3.02 ps), and every guard read the
enumerated figures that report_checks gives. One pin lies within the slew
margin, u_fft/u_network/write_data[125]/D at 316.95 ps at SS. Its driver,
the placement buffer place11909 (BUFx3_ASAP7_75t_L at 93.7, 96.7 um), drives
a single wire of about 152 um to the register at 97.5, 248.4 um. The slew
at the driver is 131.2 ps, so the wire sets it, and one flavour faster
did not bring the pin under 300 ps (the swap was undone). Global route
estimated 244.8 ps at that pin, inside the resizer's 20% margin, so the
routed wire ended 72 ps higher than its estimate. A fix needs a buffer on
the wire before routing, which this run does not make.

Run
---

The worktree was checked out at 5bd5a5b beside the main checkout, with
build/ linked to an empty folder in the cache, and ``make signoff`` and
``make views -o build/rupa/final.gds`` ran there on 12 threads.

=================  ==========  ===========  ==================================================
Stage              Time        Peak memory  Outcome
=================  ==========  ===========  ==================================================
synthesis          238 s       1.2 GB       100,802 cells mapped, as r31
floorplan          103 s       1.3 GB
placement          883 s       2.4 GB       16,450 scan flip-flops in 16 chains, as r31
clock tree         947 s       2.7 GB       leads and aims as r31 (FLW-0957, FLW-0969)
global route       654 s       4.0 GB       995,796 um, as r31
detailed route     2,342 s     38.0 GB      no marker after 7 passes (30,331, 3,327, 1,934,
                                            47, 8, 8, 0), 35.2 min in the router; 818,822 um
ECO                191 s       4.2 GB       hold -12.32 to +3.02 ps, setup +30.22 ps (table
                                            below)
final, GDS         60 s        1.0 GB
=================  ==========  ===========  ==================================================

From synthesis to GDS 5,418 s (1.5 h). Every stage's figures equal r31's,
and the router's passes are r31's, pass for pass. The final netlist
(final.v) is byte for byte r31's, and final.spef and final.gds differ from
r31's only in their date stamps. r31's times were longer because its
stages shared the machine with trial runs.

The ECO stage's table::

                                     before      after
    worst setup slack (ps)            30.22      30.22
    setup TNS (ps)                     0.00       0.00
    worst hold slack (ps)            -12.32       3.02
    hold TNS (ps)                    -41.39       0.00
    slew violators                        0          0
    capacitance violators                 0          0
    pins within 20.0 ps of slew           1          1
    hold swaps (slower)                             12
    setup swaps (faster)                             0
    slew swaps (faster)                              0
    clock buffer swaps                               6
    SRAM clock buffer swaps                          1
    swaps undone                                     6

Its guards read +30.22 ps as the worst setup at every clock buffer swap
(FLW-0985: ``worst setup 30.22 ps; undone`` on the two swaps that the hold
TNS refused), where r31's read -1,848.22 ps. The sixth undone swap is the
slew step's try on place11909.

Sign-off
--------

``signoff run signoff/rupa.toml --record -j 10`` (1,498 s, rtl last)::

    SIGNOFF PASS rupa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worktree lies beside the main checkout, so the lock check compared the
project's copy of the limits with the locked file and passed (2 of 2
items); in r31's worktree, elsewhere in the cache, it had nothing to
compare. Every other item and figure of the report equals r31's, apart
from the paths of its files and the RTL simulation's time: setup +30.2 ps
at SS, +179.1 ps at TT, +218.4 ps at FF; hold +3.0 ps at FF, +19.5 ps at
SS, +14.1 ps at TT, in both modes; worst slew 317.0 ps at SS; clock pin
slew 29.0 ps at TT; port_skew 34.6 ps at SS; IR drop VDD 1.09%, VSS 0.82%;
power 92.5 mW at TT; coverage 98.5% of lines and 98.35% of branches;
mutants 93.3% and 85% in control; rtl with 70 of 51,349 compare points on
20,000 random cycles. runs/signoff.csv, which the run rewrote, is unchanged.

Own checks and views
--------------------

``scripts/own_checks.sh``: 5 passed, 0 failed, with r31's figures (SRAM
leads 44.9 to 106.0 ps, port registers s_axis -15.7 ps and m_axis +13.2 ps
from the mean, longest routed network net 176.1 um). ``make views`` took
5.3 minutes. Its check passes 68 of 68 items, and every view (Liberty at
SS, TT and FF, LEF, netlist, port list and both SDC files) is byte for
byte r31's. The max and min RC of the SPEF files stay unchecked, since
the kit's extraction has one corner.

Verdict
-------

r32 is signed off from one commit and an empty build folder: SIGNOFF PASS,
own checks 5 of 5, views 68 of 68. The figures that the README and the
integration notes give are r32's. The thin slew margin at one pin (3 ps)
and the hold margin of 3.0 ps at FF are unchanged and listed as open
weaknesses.
