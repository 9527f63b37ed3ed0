.. ===========================================================================
.. r22_clean_run.rst    From an empty build folder to sign-off
.. ===========================================================================

r22 From an empty build folder to sign-off
==========================================

r22 runs `make signoff` in a fresh worktree with an empty build folder, on
8 threads. It started at commit 339d669, which had the ECO stage in the path
to GDS. The worktree was moved to later commits while the run was in its
first stages; each move changed only inputs of stages that had not yet run,
as the content stamps show:

* during synthesis, to 31a5aac (placement splits tie cells again; the
  project's clock-skew check reads a routed database's extraction);
* after placement stopped in its last step (the step's environment has no
  tie variables), to a6ef3aa, whose placement script takes the tie cells from
  the design. The last placement step was run again by hand from the saved
  database of the step before, with the recipe of the flow's Makefile, and
  `make signoff` went on from the clock tree;
* after detailed route, to 5445e53, which takes the ECO stage out of the path
  (runs/r23_eco_on_r19.rst). The ECO stage that `make signoff` had begun was
  stopped, and the final stage, GDS, sign-off and the own checks ran with
  `make -o build/rupa/route.odb flow-gds` and `make -o
  build/rupa/final.gds signoff`, that is with 5445e53's recipes on r22's
  routed database.

The synthesis stamp of r22 was taken with 339d669's flow/flow.mk, whose only
difference from 5445e53's is the final stage's input, so a `make signoff` of
a later commit would synthesise again.

Stages
------

=================  ==========  ============  ==================================================
Stage              Time (s)    Peak memory   Result
=================  ==========  ============  ==================================================
synthesis          577         1.2 GB        29,866 um2 of cells and macros (Yosys)
floorplan          311         1.3 GB
placement          2,573       2.5 GB        stopped in its last step (tie variables)
placement, last    496         2.0 GB        6,393 TIELO and 5 TIEHI ties, one load each;
step again                                   setup +0.15 ps (slow corner, placement estimate)
clock tree         1,465       2.8 GB        setup -7.65 ps (TNS -14.4 ps), hold +7.80 ps
global route       2,052       4.2 GB        setup +16.34 ps, hold +9.48 ps, 606 hold buffers,
                                             no overflow, 1,088,586 um
detailed route     8,838       40.0 GB       no marker after 5 passes, no antenna fault,
                                             900,146 um
final and GDS      137         1.1 GB
=================  ==========  ============  ==================================================

The clock tree and global route repeat the trial of HEAD's clock script on
r19's placement (r19 record): the same -7.65 ps after the tree and +9.48 ps
of hold after global route, since synthesis and placement gave the same
netlist and, apart from the tie split, the same placement.

SRAM leads at the tree
----------------------

=====================  ======  =======  ==========  ===========
SRAM                   Asked   Reached  Read slack  Write slack
=====================  ======  =======  ==========  ===========
u_fft.u_buf0_m0        47      47.5     456.3       430.0
u_fft.u_buf0_m1        30      18.6     350.3       352.0
u_fft.u_buf1_m0        120     106.4    234.7       257.9
u_fft.u_buf1_m1        58      64.5     270.1       290.3
u_grid.u_bank0         120     137.0    101.7       79.4
u_grid.u_bank1         116     115.4    88.4        113.2
u_grid.u_bank2         108     109.8    105.5       102.1
u_grid.u_bank3         117     128.8    139.5       107.8
u_ingress.u_history    30      26.4     445.2       465.1
u_power.u_alloc        30      30.9     508.4       398.5
=====================  ======  =======  ==========  ===========

Leads and slacks in ps at SS with placement parasitics, from the tree's log
(FLW-0944, FLW-0957). Four macros are already outside 30 to 120 ps at the
tree, by up to 17 ps.

Detailed route
--------------

Pin access took 11.2 minutes and the passes 47.7, 49.7, 23.0, 9.6 and 2.6
minutes (2.21 h in all, 39.1 GB at its peak)::

    [INFO DRT-0199]   Number of violations = 31996.
    [INFO DRT-0199]   Number of violations = 3732.
    [INFO DRT-0199]   Number of violations = 2075.
    [INFO DRT-0199]   Number of violations = 57.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 16:10:26, elapsed time = 02:12:38, memory = 33379.92 (MB), peak = 39060.51 (MB)

r19 needed 8 passes and 2.43 h with other runs on the machine; r22 shared it
with the ECO trials of r23 for its first 10 minutes and with a landing
placement for 40.

Own checks
----------

scripts/own_checks.sh on the final database: four-state reset, scan shift
(16 chains), floorplan on the routed database and network route pass;
physical fails on clock_skew alone::

    clock_skew          FAIL  global skew 129.3 ps, insertion 415.0 ps (extracted, final.spef)
                              u_fft.u_buf1_m1: leads its registers by +120.7 ps, planned 30 to 120
                              u_grid.u_bank0: leads its registers by +146.7 ps, planned 30 to 120
                              u_grid.u_bank1: leads its registers by +134.2 ps, planned 30 to 120

=====================  ========  =========  ===========
SRAM                   Tree      Routed     Change
=====================  ========  =========  ===========
u_fft.u_buf0_m0        47.5      68.7       +21.2
u_fft.u_buf0_m1        18.6      32.1       +13.5
u_fft.u_buf1_m0        106.4     93.5       -12.9
u_fft.u_buf1_m1        64.5      120.7      +56.2
u_grid.u_bank0         137.0     146.7      +9.7
u_grid.u_bank1         115.4     134.2      +18.8
u_grid.u_bank2         109.8     118.9      +9.1
u_grid.u_bank3         128.8     109.6      -19.2
u_ingress.u_history    26.4      72.1       +45.7
u_power.u_alloc        30.9      34.6       +3.7
=====================  ========  =========  ===========

Leads in ps; "Tree" from the tree's log with placement parasitics, "Routed"
from the check with the final stage's extraction. The port registers lie
18.1 ps from the mean arrival on both streams (bound 43.3 ps), and the longest
routed network net is net22260 at 217.1 um.

Sign-off
--------

`make -o build/rupa/final.gds signoff` ran `signoff run signoff/rupa.toml
--record -j 7 --out build/signoff/rupa` from 00:21 UTC. After 62 minutes
these checks had reported:

=============  ========  ====================================================
Check          Verdict   Note
=============  ========  ====================================================
lock, size,    pass      also placement, structure, grid, design, bench
coverage                 (15 of 15), crossings, parasitics, corners,
                         exceptions, constrained, sdc, macros
lvs            pass      7 of 7; the kit has no LVS deck, metal and vias
                         traced to the cells' pins
equiv          pass      6 of 6, compared with scan_en = 0
power, ir      pass      SRAM power from Liberty only, so an estimate
gatesim        pass      24 of 24
mutants        pass      the survivors are r20's five (20, 28, 91, 98, 109)
drc            pass      3 of 3, on 186 of 928 windows
clocks         fail      8 of 11: clock slew 85.119 ps at TT against 60 at
                         u_power/partial_rows[108]$_DFF_P_/CLK (func and
                         shift); port_skew passes, and its pending row
                         fails for that
routing        fail      6 of 7: only the pending row of the notch marker,
                         under which nothing fails
=============  ========  ====================================================

slack, electrical, rtl and the rest had not printed their verdicts when the
session's landing came, and the run was cut off there. The timing reports
that sign-off had written were read:

=====  ======  ===========  ==========
Mode   Corner  Worst setup  Worst hold
=====  ======  ===========  ==========
func   SS      -4.4 ps      -1.5 ps
func   TT      +146.5 ps    -4.1 ps
func   FF      +182.8 ps    -10.0 ps
shift  SS      +2,520 ps    -1.5 ps
shift  TT      +2,653 ps    -4.1 ps
shift  FF      +2,729 ps    -10.0 ps
=====  ======  ===========  ==========

The five worst setup paths at SS start at u_grid/update_ready and end in
u_power/u_entries (slot_start, slot_row), at -4.4 to -1.7 ps; no network
write is among them. The worst hold paths at FF are direct register to
register paths: u_sig/u_demap/estimate_ring[108][7] to [107][7] (-10.0 ps),
[81][6] to [82][6], [93][4] to [92][4], u_ingress/u_nco/stage3_real[85] to
u_sig/u_demap/estimate_ring[160][4] and u_ingress/u_nco/stage1_data[26] to
stage2_data[26]. Global route had left the estimate ring at +9.48 ps, so its
estimate misses these by about 20 ps. Max slew at SS: 92 pins over 320 ps,
worst 455 ps on u_power/g_square[3].u_square/g_part[0].u_compress, with the
twiddle table's 86-load net u_fft/u_butterfly/g_port[2].u_table/_1034_; 3
pins at TT and at FF.
