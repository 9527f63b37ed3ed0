.. ===========================================================================
.. index.rst    Table of runs of rupa
.. ===========================================================================

Runs of rupa
===  ==========================  ============  ========  ========  =========  ========  ===  ==========
Run  What changed                Stage         WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Area (um2)
===  ==========================  ============  ========  ========  =========  ========  ===  ==========
r01  first synthesis, LANES 4    synthesis     n/a       n/a       n/a        n/a       n/a  29,772
r02  first placement, LANES 4    placement     -232      -41.3     -10.8      n/a       n/a  31,624
r03  bench on the Yosys reading  mutants       n/a       n/a       n/a        n/a       n/a  n/a
r04  tests for mutant survivors  mutants       n/a       n/a       n/a        n/a       n/a  n/a
r05  LANES 2, outline at 46%     global route  -72       -0.72     -11.1      0         n/a  31,506
r06  registered handshakes       placement     -136      -10.6     -12.6      n/a       n/a  30,912
r07  clock tree trial on r05     global route  -72       -0.086    +9.1       0         n/a  n/a
r08  first full pass             GDS           -1.07     -0.001    +6.2       0         0    32,080
r09  test for mutant 98          mutants       n/a       n/a       n/a        n/a       n/a  n/a
r10  SRAM clock buffers          global route  -3.96     -0.004    +9.2       0         n/a  32,188
r11  last RTL fixes              global route  -23.5     -0.032    +6.9       0         n/a  32,108
r12  placement repair            placement     -226.8    -0.25     +17.4      n/a       n/a  n/a
r13  gate enable register        clock tree    -57       -0.56     n/a        n/a       n/a  n/a
r14  frozen RTL, signoff         GDS           -89.5     -2.41     -7.8       0         1    32,104
r15  power gate in four copies   global route  -2.0      n/a       +9.7       0         n/a  n/a
r16  ECO stage on r14, trial     ECO, stopped  n/a       n/a       n/a        n/a       n/a  n/a
r17  SRAM gate copies            global route  -1.6      n/a       +9.7       0         n/a  n/a
r18  SRAM leads, port moves      clock tree    -28.58    n/a       -66.77     n/a       n/a  n/a
r19  network write registers     route         -67.25    -0.211    +10.0      0         0    n/a
r20  resets on the write path    mutants       n/a       n/a       n/a        n/a       n/a  n/a
r21  ECO on a test bed           ECO, trial    n/a       n/a       n/a        n/a       0    n/a
r22  clean run, signoff          GDS           -4.4      n/a       -10.0      0         0    n/a
r23  ECO on r19's database       ECO, stopped  n/a       n/a       n/a        n/a       n/a  n/a
r24  full run, ECO, signoff      GDS           +22.1     0         +1.7       0         0    16,984
r25  Vt-swap ECO on r22          ECO, signoff  +11.3     0         +0.34      n/a       n/a  n/a
r26  constant logic, synthesis   synthesis     n/a       n/a       n/a        n/a       n/a  n/a
r27  hieropt, notch row          floorplan     n/a       n/a       n/a        n/a       n/a  n/a
r28  r27's flow, full, signoff   GDS           +31.2     0         -0.6       0         0    15,013
r29  r28's fixes, full, signoff  GDS           +40.9     0         -6.5       0         0    15,503
r30  clock-side ECO, signoff    GDS           +40.9     0         +3.1       0         0    15,503
r31  SRAM buffers at the pin    GDS           +30.2     0         +3.0       0         0    15,451
r32  release run, one commit   GDS           +30.2     0         +3.0       0         0    15,451
r33  repeaters, 8 ps hold      GDS           +39.3     0         +8.1       0         0    15,508
r34  hold buffers on r31       ECO, signoff  +30.0     0         +8.2       n/a       0    n/a
r35  release run, buffer step  GDS           +39.3     0         +8.1       0         0    15,508
r36  one commit, new machine   GDS           +39.3     0         +8.1       0         0    15,508
r37  tree hold margin 10 ps    GDS, partial  +35.6     0         +8.0       0         0    15,260
r38  buffer step at 12 ps      ECO, stopped  +39.3     0         +7.98      n/a       19   n/a
r39  grid, ingress, scan_en    GDS           +24.1     0         +8.0       0         0    15,459
r40  r39 from a clean clone     GDS           +24.1     0         +8.0       0         0    15,459
===  ==========================  ============  ========  ========  =========  ========  ===  ==========

The TNS of r02 counts functional endpoints only. Its scan-enable endpoints
(12,656, TNS -1,020 ns) are explained in its record. From r08 on, WNS, TNS and
hold are the flow's after repair at global route, with its global-route
parasitics; the DRC column of r08 is the router's count, and the area counts
logic cells and macros without fillers, decaps and taps. The
placement figure of r12 is the project's own timing of the placed database,
slow corner alone; the flow's repair reported +0.44 ps there (its record has
both).
r14's WNS, TNS and hold are the whole sign-off run's (setup at SS, hold at FF
after extraction), its DRC column the router's one marker, and its area the
sign-off's cell and macro area.
r15 and r17 report no TNS at global route. r19's WNS, TNS and hold are its
global route's, its DRC column the router's count after detailed route.
r18's figures are the clock tree stage's repair, slow corner for setup and fast for hold; its record also
holds the correlation study of r14.
r22's WNS and hold are its sign-off run's timing reports (setup at SS, hold at
FF after extraction; the run's slack verdict had not been written), its
overflow the global route's and its DRC column the router's count.
r25's WNS and hold are sign-off's slack group on r22's routed database after
the threshold-voltage ECO (setup at SS, hold at FF, both modes), run beside
r24's full run.
r24's WNS and hold are its sign-off run's (setup at SS, hold at FF after
extraction, both modes), its overflow the global route's, its DRC column the
router's count and its area sign-off's cell area without macros.
r27 was judged at synthesis (cell count) and floorplan (rows and supply
wires under the notch); runs/r27_notch_row.rst.
r28's WNS and hold are its sign-off run's (setup at SS, hold at FF after
extraction, both modes), its overflow the global route's, its DRC column the
router's count and its area sign-off's cell area without macros;
runs/r28_full_run.rst. r29's columns are read the same way;
runs/r29_full_run.rst.
r30's columns are read as r29's: setup at SS and hold at FF from its sign-off
run (SIGNOFF PASS), overflow from the global route, DRC from the router;
runs/r30_full_run.rst, which also holds the ECO stage's trial on r29's routed
database.
r31's columns are read as r30's, from its second sign-off run (SIGNOFF
PASS, with every own check passing); its first sign-off missed hold by
0.04 ps at FF on one input port path; runs/r31_full_run.rst.
r32 ran ``make signoff`` and ``make views`` from a clean checkout of one
commit (5bd5a5b) with an empty build folder; its columns are read as r31's,
which it repeats exactly; runs/r32_release_run.rst.
r33 ran ``make signoff`` and ``make views`` from a clean checkout of one
commit (f3ba7d5) with an empty build folder, with long-wire repeaters before
global route and the ECO stage's hold target at 8 ps; its columns are read
as r32's; runs/r33_repeaters_hold_target.rst.
r34 ran the hold-buffer ECO stage (flow/eco_buffer.tcl) on r31's routed
database after the swap stage of f3ba7d5: one hold buffer, two nets routed
again with no router violation; its WNS and hold are sign-off's timing group
on the result (setup at SS, hold at FF, both modes), its DRC column sign-off's
routing group; runs/r34_hold_buffer_eco.rst.
r35 ran the flow from a clean checkout of 5c10ffc with an empty build folder
(the ECO stage's buffer step in the path, with nothing to mend), and
sign-off at the release bars, the own checks and the views from 7b37141 on
that database; its columns are read as r33's, which it repeats exactly;
runs/r35_release_run.rst.
r36 ran ``make signoff`` and ``make views`` from a clean checkout of one
commit (10ef204) with an empty build folder, on a machine that had replaced
the one of r33 to r35; its columns are read as r35's, which it repeats
exactly; runs/r36_release_run.rst.
r37 ran the clock tree's hold repair at 10 ps instead of 15 from r36's
placed database to GDS, with sign-off's timing, routing, electrical, clocks
and power groups only (not signed off as a whole); its WNS and hold are
those groups' setup at SS and hold at FF; runs/r37_cts_hold_margin.rst.
r38 ran the ECO buffer step at a 12 ps hold target on r36's swapped
database, first with 10ef204's step (52 buffers, 19 router markers, the
database written with them; WNS, hold and DRC are that step's report),
then with 1fdf122's, which freed the 13 nets named in the markers and
routed again, left the same 19 and stopped; runs/r38_buffer_step_12ps.rst.
r39 ran the flow from an empty build folder with the grid readout and live
N = 0 fixes, scan_en timed in the shift mode and the final stages stamped,
then one whole sign-off run with ``--record`` and, on the same database at
ab70bf4, ``make signoff`` at the release bars with the same figures; its
columns are read as r29's (setup at SS and hold at FF from that run, the
router's count, the final database's standard-cell area);
runs/r39_full_run.rst.
r40 ran ``make flow-gds`` and ``make signoff`` from a clean clone with an
empty build folder at r39's stage inputs; every stage's log, the final
DEF, netlist and constraints and the GDS's contents equal r39's, and its
release run's figures equal r39's; its columns are read as r39's;
runs/r40_repeat_run.rst.
