.. ===========================================================================
.. r19_network_registers_full_run.rst    New network RTL through the flow
.. ===========================================================================

r19 Network write registers through the flow
============================================

r19 takes the RTL with a write data register for each buffer macro (commit
3d24df5) through the flow from an empty build folder. Synthesis, floorplan
and placement ran with commit 23eef83. Its clock tree was built three times,
and the flow's commits changed only the clock script and the global-route
margins between them, so the earlier stages were not redone. The stage times
on 8 threads were 582 s for synthesis, 242 s for the floorplan and 2,374 s
for placement.

Synthesis and placement
-----------------------

Synthesis mapped the block with 16,535 scan flip-flops, stitched into 16
chains of 1,033 and 1,034. Placement's repair ended at +0.15 ps of setup in
the flow's view (slow corner, placement parasitics)::

    [INFO FLW-0922] scan: 16535 flip-flops in 16 chains of 1033 1034
    worst slack max 0.15
    tns max 0.00

Clock tree, first attempt
-------------------------

The clock script of commit e2d2e59 stopped on a name clash between the gated
branch balancing and the port-register section::

    Error: cts.tcl, 90 can't array set "offset": variable isn't array

Before it stopped, it had hung the SRAMs with taps limited to 60 um of each
macro. Six macros found no tap early enough and trailed their registers,
grid bank 0 by 131.7 ps::

    [INFO FLW-0944] u_grid/u_bank0/u_macro clocked from clknet_leaf_709_clk_regs
                    at 583.7 ps, -131.7 ps ahead of its registers (target 60.0)

Commit 56fc138 keeps the two sections' names apart, allows taps up to
200 um away and places each macro's own buffer, and its gate copy, beside
the tap's driver, so that the tap sees one input and the long wire is driven
by the macro's own buffer.

Clock tree, second attempt
--------------------------

The tree took 1,695 s. Every SRAM led its registers by 49 to 78 ps at the
planned lead, but u_ingress.u_history by 34 ps. The lead rule then moved each
macro by half the difference of its read and write slacks, and the second
hang reached the leads below.

=====================  ========  =========  ==========  ===========
SRAM                   Asked     Reached    Read slack  Write slack
=====================  ========  =========  ==========  ===========
u_fft.u_buf0_m0        30 ps     38.1 ps    445.1 ps    431.1 ps
u_fft.u_buf0_m1        30 ps     20.1 ps    362.9 ps    328.5 ps
u_fft.u_buf1_m0        115 ps    131.1 ps   258.0 ps    230.3 ps
u_fft.u_buf1_m1        58 ps     90.0 ps    287.7 ps    253.9 ps
u_grid.u_bank0         120 ps    82.9 ps    49.8 ps     125.7 ps
u_grid.u_bank1         120 ps    88.2 ps    63.5 ps     137.9 ps
u_grid.u_bank2         102 ps    107.0 ps   104.9 ps    102.4 ps
u_grid.u_bank3         93 ps     74.1 ps    95.2 ps     161.4 ps
u_ingress.u_history    45 ps     30.2 ps    462.6 ps    464.4 ps
u_power.u_alloc        30 ps     19.2 ps    456.0 ps    394.9 ps
=====================  ========  =========  ==========  ===========

The slacks are the clock script's, at the slow corner with placement
parasitics. Three macros stayed outside 30 to 120 ps, since the tree's taps
come in coarse steps of arrival.

Port registers: 15 of the 142 moved to another leaf, the s_axis entry
registers from +67 ps to +5 ps of the mean arrival. Eight power-stage
registers stayed 22 to 37 ps early, on gated branches::

    [INFO FLW-0959] u_ingress/port_entry\[15\]$_DFFE_PP_: +67.1 -> +4.9 ps from the mean on clknet_leaf_210_clk_regs
    [INFO FLW-0960] u_power/u_entries/fetch_word\[23\]$_DFFE_PP_: clocked -37.2 ps from the mean
    [INFO FLW-0961] 142 port registers, 15 moved to another leaf; mean register arrival 490.3 ps

Gated branches: the power stage's second gate copy moved from -67.6 ps to
+7.2 ps of the mean, the third stayed at -31.0 ps (no tap gained), and the
others were within 30 ps::

    [INFO FLW-0963] u_power/u_clock_gate/u_icg_copy2: 485 registers -67.6 -> +7.2 ps from the mean of 480.9 ps

The repair after the tree ended at -45.2 ps on six endpoints, and hold at
+7.0 ps with 6,234 hold buffers::

    final |  13 |  229 |  71 |  1 |  24 | +0.0% | -45.198 | -379.5 | -140.7 |  6 | rupa_sram_gate_9/ENA

The failing endpoints are the enables of the SRAMs' own gate copies. With
the copy beside an early tap, its clock pin arrives at 120 to 165 ps, and the
enable, launched at the registers' 490 ps, loses that difference.

Global route, first attempt
---------------------------

Setup repair with the margins of commit e2d2e59 (30 ps, every endpoint)
ended at -66.8 ps on the same gate-copy enable, 20 endpoints::

    final |  0 |  857 |  62 |  4 |  31 | +0.0% | -66.777 | -655.6 | -240.2 | 20 | rupa_sram_gate_9/ENA

Hold repair with a 25 ps margin then found 17,637 endpoints under it,
nearly every scan hop::

    [INFO RSZ-0046] Found 17637 endpoints with hold violations.

It gained 2.9 ps in about 20 minutes (6.5 ps to 9.4 ps worst) and was
stopped. Commit 3ac0d6b keeps the tree's 10 ps hold margin at global route
and leaves the endpoints with a larger extraction gap to the ECO stage.

Global route, second attempt
----------------------------

With the 10 ps hold margin, global route took 2,306 s and 4.2 GB. It ended
with no overflow (18.8% of the routing resource used, 1,089,033 um of wire),
setup at -67.25 ps (TNS -211 ps) on the same gate-copy enables, and hold
repaired to +10.0 ps at the fast corner with 524 buffers::

    Total          8273031       1554889           18.79%             0 /  0 /  0
    final |  0 |  857 |  62 |  4 |  31 | +0.0% | -66.777 | -655.6 | -240.2 | 20 | rupa_sram_gate_9/ENA
    [INFO RSZ-0046] Found 527 endpoints with hold violations.
    final |  0 |  524 |   0 | +0.1% | 10.001 | 0.000 | u_fft/u_network/write_data[314]$_DFF_P_/SI
    wns max -67.25
    tns max -211.01

The block has 125,147 cells after global route. Its setup misses are the
gate-copy enables of the second attempt's tree, which the clock script of
commit abd6116 removes at the tree. r19 was routed with them, since its
detailed route had to start within the session's window.

Detailed route
--------------

Detailed route started from the second global route on 8 threads. Pin
access took 10 minutes. The router's passes are listed below, with r14's for
comparison (r14 from its log, as recorded in the route-time study).

==========  ===========================  ===========================
Pass        r14                          r19
==========  ===========================  ===========================
pin access  9.5 min                      10.3 min
0           41 min, 30,742 violations    53.2 min, 31,727 violations
1           46 min                       57.2 min, 3,589 violations
2           22 min                       20.7 min, 2,032 violations
3           8 min                        8.3 min, 48 violations
4 to 7      about 8 min on one marker,   6.4 min, 11, 10, 10 and 0
            then 40 more passes          violations
total       2.25 h, 1 marker left        2.43 h, no marker
==========  ===========================  ===========================

The router ended after pass 7 with no violation and no antenna fault::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 900521 um.
    Total number of vias = 1182395.
    [INFO DRT-0267] cpu time = 17:40:41, elapsed time = 02:25:55, memory = 33611.22 (MB), peak = 37273.64 (MB)
    [INFO ANT-0002] Found 0 net violations.

The notch obstruction kept signal wires out of spacing range of the outline,
and the passes that r14 spent on its one marker there did not occur. M2 to
M7 carry 204,063, 351,432, 176,830, 98,678, 59,855 and 9,661 um of wire.

Memory peaked at 37.3 GB in pass 1, as in r14 (37.9 GB). Passes 0 and 1 ran
beside a second global route, the landing checks and, for a few minutes, the
rtl check, so their times are longer than the router alone would take. The
rtl check was stopped when free memory fell under 8 GB.

Final views and the project's own checks
----------------------------------------

The final views and GDS were written (3 minutes), and scripts/own_checks.sh
ran on the final database: four-state reset, scan shift (16 chains of 1,033
and 1,034 flip-flops, none failing), routed floorplan and network route
passed, and the physical checks failed on clock skew::

    slvt_share          PASS  1.3% of 125,147 cells (cap 32%)
    utilization_over_l  PASS  48.1% over the L (range 40% to 53%)
    clock_skew          FAIL  global skew 112.4 ps, insertion 480.0 ps (global-route estimate)
                              u_fft.u_buf1_m0: leads its registers by +208.3 ps, planned 30 to 120
                              u_grid.u_bank1: leads its registers by +170.1 ps, planned 30 to 120
                              u_grid.u_bank2: leads its registers by +140.4 ps, planned 30 to 120
    network route: longest routed net net22260, 218.9 um

The port registers came within the 43.3 ps bound (s_axis -18.0 ps, m_axis
-9.2 ps from the mean, against +66.4 ps in r14). The leads on the routed
database, with the check's global-route estimate, are given below.

=====================  =========  ===========
SRAM                   At tree    Routed
=====================  =========  ===========
u_fft.u_buf0_m0        38.1 ps    39.9 ps
u_fft.u_buf0_m1        20.1 ps    36.7 ps
u_fft.u_buf1_m0        131.1 ps   208.3 ps
u_fft.u_buf1_m1        90.0 ps    113.7 ps
u_grid.u_bank0         82.9 ps    101.2 ps
u_grid.u_bank1         88.2 ps    170.1 ps
u_grid.u_bank2         107.0 ps   140.4 ps
u_grid.u_bank3         74.1 ps    71.6 ps
u_ingress.u_history    30.2 ps    52.2 ps
u_power.u_alloc        19.2 ps    59.2 ps
=====================  =========  ===========

The macros whose own buffer stands at an early trunk tap gained 30 to 80 ps
after the tree: the tree's repair and the hold buffers moved the registers'
mean, and the long wire from the tap is estimated differently once routed.
The lead rule aims from the tree's estimate only, so it needs a correction
or a bound that allows for that drift.

Sign-off timing checks
----------------------

``signoff run signoff/rupa.toml --only corners,parasitics,slack,clocks,electrical,routing -j 8``
ran on the final database after extraction. It is no whole sign-off run, so
r19 has no verdict. Setup at SS misses on two clock-gate enables only, both
launched from u_fft's readout pointer::

    fail setup/func/SS: -0.01448 ns (at least 0), u_fft/readout_pointer$_SDFFE_PP0P_/QN to rupa_sram_gate_9/ENA;
         2 of 34564 endpoints miss, by 0.0192 ns in all
    fail hold/func/FF: -0.011726 ns (at least 0), u_sig/u_demap/estimate_ring[198][5]$_DFF_P_/QN to
         u_fft/u_butterfly/g_port[3].table_sine[5]$_DFF_P_/SI; 41 of 34564 endpoints miss, by 0.1097 ns in all
    fail slew/func/SS: 181 pins over; worst u_fft/u_butterfly/g_port[2].u_table/_2078_/A 0.4756 ns (at most 0.32)

The five worst setup paths at SS end at rupa_sram_gate_9 (-14.5 ps), the
power stage's gate (-4.7 ps), its first copy (+2.0 ps) and two u_sig
registers (+9.9 and +12.5 ps). No network write is among them, so every
network write has at least +12.5 ps at SS, against -89.5 ps on 131
endpoints in r14. The results are compared below.

===========================  ==========================  ==========================
Check                        r14 (whole run)             r19 (timing checks)
===========================  ==========================  ==========================
setup, func, SS              -89.5 ps, 131 endpoints     -14.5 ps, 2 endpoints
worst network write, SS      -89.5 ps                    at least +12.5 ps
hold, FF                     -7.8 ps, 32 endpoints       -11.7 ps, 41 endpoints
hold, SS and TT              -7.8 ps (1), -2.4 ps (2)    -8.9 ps (1), -11.3 ps (3)
slew, SS                     34 pins, worst 402 ps       181 pins, worst 476 ps
===========================  ==========================  ==========================

The setup misses are the gate-copy enables that HEAD's clock script removes.
The hold misses are scan hops, which the 10 ps margin of global route left
short after extraction, as r14's correlation predicted; they are the ECO
stage's work. The slew misses moved from the buffer macros' write pins to
gates inside the butterfly's twiddle tables, whose nets the repair's 20%
margin did not reach after extraction; that cause was not read further
within this record. The clocks and routing checks had not finished when the
record was written.

Clock tree trials for the gate copies
-------------------------------------

Two trials on r19's placed database, beside the main run, look for a
structure in which the copies' enables keep their time. In the first, the
gate copy stayed at the macro and drove it directly, with the buffer at the
tap: the copy's own delay into the macro pin added about 200 ps, and the
banks led by 11 to 47 ps against 93 to 120 asked. It was stopped at the
tree. The second (commit abd6116) puts a buffer at the tap, the gate copy and
the macro's buffer at the macro. Its copies' clock pins arrive at 228 to
338 ps, and the tree's repair ended at -7.65 ps (TNS -14.4 ps) against the
second attempt's -45.75 ps (TNS -152.1 ps), with hold at +7.8 ps::

    [INFO FLW-0951] rupa_sram_gate_9 clock pin at 337.9 ps
    worst slack max -7.65
    worst slack min 7.80
    tns max -14.40

Its leads after the rule are compared with the second attempt's below.

=====================  ========  ================  ================
SRAM                   Asked     Second attempt    Trial, abd6116
=====================  ========  ================  ================
u_fft.u_buf0_m0        30/47 ps  38.1 ps           47.5 ps
u_fft.u_buf0_m1        30 ps     20.1 ps           18.6 ps
u_fft.u_buf1_m0        115/120   131.1 ps          106.4 ps
u_fft.u_buf1_m1        58 ps     90.0 ps           64.5 ps
u_grid.u_bank0         120 ps    82.9 ps           137.0 ps
u_grid.u_bank1         120/116   88.2 ps           115.4 ps
u_grid.u_bank2         102/108   107.0 ps          109.8 ps
u_grid.u_bank3         93/117    74.1 ps           128.8 ps
u_ingress.u_history    45/30 ps  30.2 ps           26.4 ps
u_power.u_alloc        30 ps     19.2 ps           30.9 ps
=====================  ========  ================  ================

The trial's tree then went through global route with the flow of commit
abd6116, beside r19's detailed route. Setup was met with margin and hold
repaired to 10 ps, with no overflow::

    Total          8273028       1553918           18.78%             0 /  0 /  0
    final |  0 |  932 |  65 |  5 |  38 | +0.0% | 17.803 |  0.0 |  0.0 |  27 | u_power/update_sum\[25\]$_DFFE_PP_/D
    final |  0 |  615 |   0 | +0.1% | 10.010 | 0.000 | u_output/slot[0][193]$_DFFE_PP_/SI
    worst slack max 17.80
    tns max 0.00

The global-route figures of r19 and of the trial are compared below.

=============================  ================  ================
Figure                         r19 (56fc138)     Trial (abd6116)
=============================  ================  ================
worst setup slack, SS          -67.25 ps         +17.80 ps
setup TNS                      -211 ps           0
worst hold slack, FF           +10.0 ps          +9.48 ps
hold buffers at global route   524               615
overflow                       0                 0
cells                          125,147           124,950
wire length                    1,089,033 um      1,088,151 um
=============================  ================  ================

The trial was not routed. It is the starting point of the next full run.

Where two figures are asked, the rule gave them in the two runs, from the
slacks of each run's first hang. u_fft.u_buf0_m1 and u_ingress.u_history
stay under 30 ps in both, since no tap within reach arrives in the step
between.
