# Concretion-RUPA

Concretion-RUPA is the OFDMA resource-unit power analyzer of a Wi-Fi 7 analyzer
ASIC. It takes one 320 Msps capture on an AXI4-Stream input, detects 802.11ax and
802.11be trigger-based and MU bursts, decodes their SIG fields on the primary
20 MHz, transforms every data symbol with a memory-based radix-4 FFT of 4096
points, and sums tone power per station and time bin into a grid that is read out
on an AXI4-Stream output after each burst. It is one flat ASAP7 block, `rupa`, with
one clock of 1.2 GHz and ten SRAM macros.

![Overview of r33's routed database, which r35 and r36 repeat: the ten SRAM macros, the units' cells in colour and the notched northeast quarter, with wires and the M8/M9 supply grid hidden (scripts/layout_image.tcl, MODE=overview, WIDTH=900)](runs/images/r33_overview.png)

**Status: signed off, SIGNOFF PASS at the release bars, with every one of
the project's own checks passing.** r36 ran `make signoff` and then
`make views` from a clean checkout of one commit, 10ef204, with an empty
build folder, on a machine that had replaced the one of the earlier runs
(runs/r36_release_run.rst): synthesis to GDS with no router marker and both
ECO steps in the path to GDS, one whole sign-off run at the release bars
whose verdict is `SIGNOFF PASS rupa: 29 passed` (setup +39.3 ps at SS, hold
+8.1 ps at FF, in both modes and all three corners; lock, record,
electrical, clocks, ir, drc, lvs, rtl, equiv, gatesim, mutants, coverage and
power among them), the project's own checks, 5 of 5, and the hand-off
views, whose check passes 68 of 68 items.

r36 repeats r33 (commit f3ba7d5) and r35 (flow at 5c10ffc, sign-off at
7b37141) exactly: every figure that the stages print, the ECO stage's whole
table and every sign-off item are the same, and sign-off's record group,
written by r33 on the old machine, finds every recorded figure equal. So
the committed files rebuild the released block on a new machine; r36's
record lists the SHA-256 of its databases and views, so that a later run
can be compared byte for byte. Since r35 a second ECO step,
flow/eco_buffer.tcl, inserts hold buffers where the threshold-voltage swaps
leave a hold path under the 8 ps target and routes only the changed nets.
On r35 and r36 the swaps reached the target, so the step wrote the database
unchanged; on r31's routed database (r34) it mended the one path that the
swaps could not, +3.46 to +8.16 ps, with one buffer and two nets routed
again in 20.6 minutes, and sign-off's timing and routing groups passed on
the result.

r33 widened the two thin margins of r32: a repeater on every wire over
120 um before global route took the worst slew from 317.0 to 291.2 ps
against 320 ps, and the ECO stage's 8 ps hold target took hold at FF from
+3.0 to +8.1 ps.

## Targets and results

Each figure names the run that made it; runs/index.rst lists the runs and
runs/ holds a record of each, with its commit. The release figures are
r36's (flow, sign-off, own checks and views from one clean checkout of
commit 10ef204 with an empty build folder). r36 measured every figure
equal to r33's (commit f3ba7d5) and r35's, so rows that name r33 for a
stage's figures hold for r36 too; where they differ (run times), each is
given. The later commits add run records, documents and three trial
scripts (scripts/trial_seed.sh, scripts/trial_eco_buffer.sh,
scripts/hold_buffers.py), which no stage, sign-off group or own check
reads, and keep 10ef204's RTL, bench, flow, Makefile, constraints and
sign-off configuration but for one file: commit 1fdf122 changes the ECO
buffer step (flow/eco_buffer.tcl) so that it frees and reroutes nets named
in violations that the router leaves, and stops where violations remain
(r38). That stage, run again at 1fdf122 on r36's swapped database, wrote it
back byte for byte, so r36's final database and every figure after it
stand for the later commits.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the model | 12 of 12 bench runs pass (sign-off's bench, 15 of 15 items); gate-level simulation of both netlists 24 of 24 | r36 signoff |
| Throughput | 24,600/LANES + 1,000 cycles per 4096-point symbol, LANES 2 to 4 | LANES 2: 12,384 cycles (84 over the butterfly work; bound 1,050) | r36 signoff, r20 |
| Coverage | 90% of lines and branches | 98.5% of lines (3,236 of 3,285), 98.35% of branches (1,669 of 1,697) | r36 signoff |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% of all (28 of 30, 2 proved equivalent, 1 set aside), 85% of control (17 of 20); the five survivors are r20's (20, 28, 91, 98, 109), which change no port value | r36 signoff |
| Size | 100,000 cells (synthesis may hold 1.5 times) | 100,802 cells mapped at LANES 2 with synthesis across the kept hierarchy, 93,143 without buffers and ties (sign-off's size, r30); r24's hierarchical synthesis without it mapped 109,229, 6,502 of them with constant outputs (r26); 110,466 cells routed, 6,391 of them hold buffers at the tree and 391 long-wire repeaters; 16,450 scan flip-flops in 16 chains of 1,028 and 1,029 | r33, r36 |
| Network | one cycle each way, no exception; worst slack and longest routed net recorded | no exception in any mode; worst network slack after extraction +39.3 ps at SS (u_fft/u_network/readout_half into u_sig/u_demap/tone[7], the block's worst setup path; the worst path into the network's write registers +40.8 ps, u_fft/pass[0] into u_fft/u_network/write_group[0][78]); longest routed network net 173.9 um (u_fft/u_network/net15262, scripts/network_route.py); r32: +30.2 ps and 176.1 um; r14: -89.5 ps on 131 network writes | r36 signoff |
| Clock tree | SRAM leads from each macro's slacks, 30 to 120 ps (specification 9.1) | routed, with the final extraction, 48.7 to 108.2 ps: own clock_skew passes (r32: 44.9 to 106.0 ps, routing moved the leads by -15.4 to +14.3 ps from the tree's estimate; r29: up to +75.4); r30: 30.3 to 134.8 ps, u_fft.u_buf1_m1 outside | r33, r36 |
| Timing after the tree | setup at SS, hold at FF | setup +0.69 ps, hold +12.99 ps with a 15 ps margin, 6,391 hold buffers (r30: 6,995); r33's tree is r32's | r33, r36 |
| Global route | no overflow, timing nearly met | 391 repeaters on 351 wires over 120 um first; no overflow (17.08% used), setup +24.2 ps, hold +10.1 ps, 37 hold buffers, 996,838 um; nets over 100 um with a sink slew over 200 ps: 7 (r32: 48) | r33, r36 |
| Detailed route | no router marker | no marker after 5 passes, 34.6 min in the router's passes and 37.8 GB on 12 threads (r35: the same passes in 39.5 min, 38.6 GB; r36: 34.6 min, 37.4 GB in the router's log), 819,019 um of wire (r32: 7 passes in 35.1 min) | r33, r36 |
| ECO | the last violations mended on the routed database | first step, threshold-voltage swaps, no router, hold target 8 ps: hold -4.47 to +8.10 ps on the flow's constraints (32 data-side, 2 clock buffer and 1 SRAM clock buffer swaps), setup +39.29 ps unchanged, no slew violator and no pin within the stage's 20 ps slew margin (r33, r35 and r36 alike; r32: hold -12.32 to +3.02 ps with a 3 ps target); second step, hold buffers with routing of the changed nets where the swaps leave a path under 8 ps: none on r35 and r36, database unchanged, no router run; on r31's swapped database (r34) +3.46 to +8.16 ps with one buffer, two nets routed again, no router violation, 20.6 min and 41.6 GB; at a 12 ps target on r36's (r38) 52 buffers and 19 router markers left, the step stops | r33, r36, r34, r38 |
| Signed-off timing | setup and hold at SS, TT, FF in func and shift | setup func SS +39.3 ps, TT +138.4, FF +190.0 ps; hold SS +22.8 ps, TT +13.7 ps, FF +8.1 ps (both modes); r32: setup +30.2 ps at SS, hold +3.0 ps at FF; r31's first sign-off: hold -0.04 ps at FF on one input port path | r36 signoff |
| Clock at the ports | port registers near the mean arrival | sign-off's clocks group passes (10 of 10, port_skew 30.7 ps at SS against 41.7); own clock_skew: s_axis -18.3 ps, m_axis +11.0 ps from the mean (bound 43.3 ps) | r36 signoff |
| Clock slew | 60 ps | clocks passes: worst register clock pin 32.4 ps at TT (r32: 29.0); r28: two pins at 123.2 and 67.2 ps on trunk nets | r36 signoff |
| Slew | 320 ps | electrical passes (13 of 13): no pin over at any corner, worst 291.2 ps at SS on u_fft/u_network/_24720_/Y, inside the ECO stage's 20 ps margin; r32: 317.0 ps at u_fft/u_network/write_data[125]/D, at the end of a 152 um wire without a repeater | r36 signoff |
| Port budgets | s_axis 330 ps, m_axis 300 ps, others half a period | in the SDC from the mean clock arrival; sdc (20 of 20), constrained (19 of 19) and exceptions (3 of 3) pass | r36 signoff |
| Outline | L, bounding box about 1.1:1, NE quarter notched | fixed: 316.008 x 287.28 um (90,783 um2), notch 158.004 x 143.64 um, L 68,087 um2; routing obstruction along the notch's inner edges; floorplan check passes on the routed database | r33, r36 |
| Utilization | 46% over the L | 45.9% routed | r33, r36 |
| SLVT share | at most 32% of cells | 1.6% of 110,466 cells | r33, r36 |
| Static IR drop | 3% per rail, fed at the M9 pins | ir passes: VDD 1.16% (8.1 mV, at (198.9, 85.6 um)), VSS 0.81% (5.7 mV, at (48.3, 175.0 um)); r24: VSS 3.45% at the notch's south edge, fixed by flow/rows.tcl (r27, r28) | r36 signoff |
| Power | recorded at TT on the workload | power passes (3 of 3): 92.6 mW at TT (clock network 20.8, macros 37.8 from the SRAM estimates, leakage 1.4); SRAM power is the kit's Liberty only, so an estimate | r36 signoff |
| DRC and LVS | no marker, LVS clean | drc passes (3 of 3, 258 rules on 186 of 928 windows; the GDS holds every wire, via, pin and cell of the database); lvs passes (7 of 7) | r36 signoff |
| rtl | every register paired with the RTL | rtl's seven items pass; 71 of 51,349 compare points rest on 20,000 random cycles instead of a proof (r32: 70) | r36 signoff |
| Hand-off views | checked against each other and sign-off | `make views` built every view from r36's database (r35's equalled r33's but for the date stamps of the GDS and the SPEF files); its check passes 68 of 68 items (the Liberty's clock-to-output within 14.9 ps of the timing report at SS, insertion delay within 0.4 ps of sign-off's); the SPEF files' max and min RC are one extraction, so that item is unchecked | r36 views |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars: 29 passed, lock and record among them (every recorded figure equal to r33's, which the old machine wrote); not applicable: frozen, antenna, rebuilt, levels, faults; own checks 5 of 5; r33: SIGNOFF PASS, 28 passed (record not applicable in its --record run); r32 and r31: SIGNOFF PASS with hold +3.0 ps at FF; r31's first sign-off: SIGNOFF FAIL (hold, -0.04 ps); r30: SIGNOFF PASS with own clock_skew open | r36 signoff |

## What is closed and what is open

Closed:

* Specification, interface, design review (with the review of the network
  write change, R3-1 to R3-6) and integration notes (doc/), with the fixed
  outline.
* Bit-exact model and burst generator; 12 generated bench cases.
* RTL of every unit at full size with all ten macros; LANES 2. The network's
  write path has a write data register for each buffer macro (commit
  3d24df5), a change after freeze whose reason is r14's sign-off report.
* Self-checking testbench, 12 runs, all pass. The reset run puts resets on
  every edge of the network's engine and fill writes (r20). Coverage and
  mutants pass in `signoff`, and CI runs both.
* Constraints by mode; flow from synthesis to GDS with the project's hooks:
  L floorplan with the notch obstruction, macros by query, pins by interface,
  M1 to M9 grid with M9 pins, scan swap and 16 chains stitched by placement
  and grouped by clock tree, placement repair after legalization, SRAM
  clocks with leads from their own slacks (a buffer at each macro's clock
  pin, fed from its tap, flavours tuned to the aim), gated branches
  balanced to the mean, port registers moved to leaves near the mean, global-route repair
  with a slow-corner wire correction and margins from r14's correlation
  (runs/r18_grt_signoff_correlation.rst) after a repeater on every wire
  over 120 um (r33), the ECO stage's two steps (swaps, then hold buffers
  with routing of the changed nets only, r34), final views written by the
  project's script.
* Timing: setup and hold pass sign-off in both modes and all three corners
  on r36, r35 and r33 (setup +39.3 ps at SS, hold +8.1 ps at FF), r32, r31
  (+30.2 and +3.0 ps) and r30. The ECO stage swaps threshold-voltage flavours on the
  routed database without the router, data cells and, since r30, clock
  buffers under guards over every register they clock (r25, r24, r28 to
  r33); since r31 it reads the constraints after the routed extraction, so
  that its port budgets count from the routed mean arrival as sign-off's
  do, since r32 its guards read the design's worst setup and hold TNS from
  the enumerated path ends, and since r33 it repairs hold to 8 ps, so that
  a chip's flat timing, which can read hold inside a block a few ps worse,
  keeps margin. Since r35 a second step inserts hold buffers where the
  swaps leave a path under 8 ps and routes only the nets that changed
  (flow/eco_buffer.tcl): on r31's swapped database (r34) it took the one
  path that the swaps could not mend, s_axis_tuser[0] into
  u_ingress/port_entry[32], from +3.46 to +8.16 ps with one buffer and two
  nets routed again, no router violation, and sign-off's timing, routing,
  electrical and clocks groups passed on the result. The router's first
  pass sweeps the whole die whatever the number of nets (41.6 GB), so the
  step fits the machine only alone, as `make signoff` runs it.
* SRAM clock leads: every lead within the specification's 30 to 120 ps on
  the routed database (r33: 48.7 to 108.2 ps; r31 and r32: 44.9 to 106.0 ps), own clock_skew
  passes. Attempts on this item: r17, r18, r19, r22, r23, r24, r28, r29,
  r30, r31.
* Slew, clock slew and static IR drop pass sign-off on r29 to r36: a fanout bound
  for the resizer (flow/fanout.tcl), registers moved off trunk clock nets
  (flow/cts_repair.tcl), synthesis across the kept hierarchy and the row
  under the notch cut at the inner corner (flow/rows.tcl). Since r33 a
  repeater stands on every wire over 120 um before global route
  (flow/grt_prepare.tcl), and the worst slew is 291.2 ps at SS (r32: 317.0).
* Network writes: no network write among sign-off's worst paths (r19, r22,
  r24, r28, r29, r30); on r31 and r32 the block's worst setup path is a network
  path at +30.2 ps (u_fft/second_token[2] into the second chain), on r33 the
  network's readout at +39.3 ps.
* Routing: no router marker after 7 passes in 35 to 55 minutes on 12
  threads (r28 to r32; r33, r35 and r36: 5 passes in 34.6, 39.5 and 34.6 minutes); a
  full run from an empty build folder takes 1.4 to 2.1 hours to GDS (r33:
  1.5; r35: 1.8, beside another sign-off run; r36: 1.7) and 25 to 48 minutes of
  sign-off (r33: 30; r35: 36; r36: 33).
* Reproduction: r32, from a clean checkout of one commit, gave r31's final
  netlist and views byte for byte and every one of its sign-off figures;
  r35 did the same for r33, with sign-off's record group comparing every
  recorded figure, and r36 did it again from one commit on a replaced
  machine.
* Clock at the ports: sign-off's port_skew passes on r22, r24, r28, r29, r30,
  r31, r32, r33, r35 and r36, and the port registers lie within own clock_skew's bound (r33:
  s_axis -18.3 ps and m_axis +11.0 ps from the mean, bound 43.3 ps).
* Hand-off views: 68 of 68 check items on r29 to r36, with the port
  buffers at their pins (flow/port_buffers.tcl).
* Scan chains grouped by clock tree with four inverters at each change of
  tree: 21 changes (r29, r30, r31); since r31 the inverters are numbered,
  and OpenROAD reads the parasitics of every one of their nets (no STA-1648
  or STA-1650 line in r31's ECO stage; r30: 1,337).
* The project's own checks: four-state reset simulation (in CI), scan shift
  simulation of the final netlist, SLVT share, utilization over the L, clock
  arrival at ports and macros, floorplan and scan check, routed length of the
  network's nets. Each is seen to fail on a bad input.

Open (nothing stands in signoff/pending; the weaknesses below are listed
as found):

* The timer's cached worst setup slack goes stale between the ECO stage's
  swaps (r31's database: -1,839 ps after the first clock buffer swap, where
  report_checks gave +30.22 ps). Since r32 the stage's guards count from the
  enumerated path ends, which read right at every swap; the timer's
  internal cause was not traced.
* The hold margin of 15 ps brings 6,391 hold buffers at the clock tree
  stage (r31 to r36; r30: 6,995), 3.0% of the standard-cell area; 4,402 of
  their 5,606 chains end on a scan hop, QN straight to SI. r37 tried 10 ps
  from r36's placed database to sign-off's timing, routing, electrical,
  clocks and power groups, all of which passed: 3,029 hold buffers in the
  final database instead of 6,428, 1.6% less standard-cell area, power
  92.43 mW against 92.58, setup at SS +35.6 ps against +39.3, hold at FF
  +8.02 ps against +8.10, with 82 hold swaps in the ECO stage instead of 32
  and no hold buffer after routing. The flow keeps 15 ps, since the change
  needs a whole run, a new record and a release run
  (runs/r37_cts_hold_margin.rst).
* The ECO stage's buffer step has routed one case on the block clean (r34:
  one buffer, two nets). At a 12 ps target on r36's database (r38) it
  inserted 52 buffers and routed 159 nets, and the router left 19 markers
  in one crowded patch where the network meets the demapper; freeing and
  routing again the 13 nets named in them (commit 1fdf122) gave the same 19
  markers at the same places, so their cause lies in where the new buffers
  were legalized, which was not read further. Since 1fdf122 the step stops
  there and writes no database (before, it warned and wrote one). Its
  reroute after an access-point stop has still not occurred. When the step
  routes, it needs 40 to 42 GB and 20 to 57 minutes, so it cannot run
  beside another routing or sign-off run; at 6 threads instead of 12 the
  peak fell only to 39.2 GB (r34). On r35, r36 and r37 the step found
  nothing to mend and ran no router, so the released database's hold rests
  on swaps alone.
* The long-wire repeaters were judged on one clock tree database (r32's)
  and one routed run (r33, repeated by r35). The resizer notes that a limit under 151 um
  adds wire delay on its model (RSZ-0065); setup at SS rose, and setup at
  TT and FF fell by 41 and 28 ps, far inside their limits.
* The clock tree's flavour step re-estimates the placement parasitics for
  each of nine pairs on each macro off its aim: r31's tree took 1,115 s (r33: 952 s),
  against 631 s for its first tree without the step.
* Whether a write at a reset edge is dropped or completes is not checked: the
  buffers' contents are undefined after reset, so no port shows it (r20).
* u_sig still holds logic for skipped windows, which the specification no
  longer has; mutant 98 survives on it.
* The four-state simulation runs in Icarus on a copy of the RTL whose power
  stage arrays are declared packed, since Icarus cannot read them unpacked.
* The scan shift simulation simulates the shift cone only: the scan
  flip-flops and every cell that reaches their clock, SE and SI pins or a
  scan output, clock tree and clock gates included; the logic before the D
  pins, which a scan flip-flop ignores while SE is 1, is left out, and
  capture cycles are not simulated at gate level in scan mode.
* From a random start the RTL's own assertions in u_grid, u_fft and u_power
  can fire at the first two edges, since their disable is the unit reset
  register, which holds its power-up value until then. sign-off's gate-level
  runs carry no assertions, so this shows only in an RTL simulation from a
  random start.
* The ECO stage's global-route trial reads setup on long paths pessimistically
  (r24: -66 ps there, +22 ps after extraction), and a clock-side setup round
  that it suggested broke hold through paths outside its guards; it was
  dropped; r30's clock-side hold steps guard every register a swapped
  buffer clocks, and the design's hold TNS and worst setup. On r28 the
  stage's own after column read setup at -1,827 ps while the written
  database timed +31.2 ps; since r29 the column is timed on the extraction
  read afresh.

## Releases

### 1.5

Release 1.5 is the commit that carries this section. Its figures are r36's,
from one clean checkout of commit 10ef204, release 1.4's commit, with an
empty build folder on a replaced machine: `make signoff` built every stage,
ran sign-off at the release bars and the own checks, and `make views` built
and checked the views from that database. This commit keeps 10ef204's RTL,
bench, Makefile, constraints and sign-off configuration, and its flow but
for the ECO buffer step (commit 1fdf122, r38), which, run again on r36's
swapped database, wrote it back byte for byte; it adds run records,
documents and three trial scripts that nothing in the flow or sign-off
reads.

* Contents: as 1.4, with the ECO buffer step's reroute of nets named in
  router violations and its stop where violations remain; in addition,
  scripts/trial_seed.sh, which seeds a trial's build folder from a finished
  run's early stages, scripts/trial_eco_buffer.sh, which runs the buffer
  step at another hold target, and scripts/hold_buffers.py, which counts a
  database's hold buffers by what they feed; run records r01 to r38.
* Sign-off verdict: SIGNOFF PASS rupa: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults. Setup +39.3 ps at SS, hold +8.1 ps at
  FF, worst slew 291.2 ps; every recorded figure equal to r33's.
* Own checks: 5 of 5 pass, so `make signoff` ends with success.
* Views: every view built by `make views` from r36's database; 68 of 68
  check items pass; the max and min RC of the SPEF files are unchecked,
  since the kit has one extraction corner.
* Open items: none in signoff/pending; the weaknesses listed above.

### 1.4

Release 1.4 (commit 10ef204) carried r35's figures: the flow ran from one
clean checkout of commit 5c10ffc with an empty build folder, and
`make signoff` and `make views` of commit 7b37141, which changes only
documents and the Makefile's sign-off lines, ran sign-off, the own checks
and the views on that database: SIGNOFF PASS with 29 groups, the record
among them, equal to r33's figures. r36 reran 10ef204 from one commit and
gave the same figures.

### 1.3

Release 1.3 (commit 64c4607) carried r33's figures, from one clean checkout
of commit f3ba7d5 in which `make signoff` and `make views` ran end to end:
SIGNOFF PASS with 28 groups, hold +8.1 ps at FF and the worst slew at
291.2 ps. 1.4 repeats them with the ECO stage's buffer step in the flow and
sign-off at the release bars.

### 1.2

Release 1.2 (commit 0963bc8) carried r32's figures, from one clean checkout
of commit 5bd5a5b: SIGNOFF PASS with hold +3.0 ps at FF and the worst slew
at 317.0 ps, which 1.3 widens.

### 1.1

Release 1.1 (commit 6709bb6) carried r31's figures, whose stages ran at
three commits (bb774bd, 436c71e, a96c501). r32 repeats them from one commit.

### 1.0

Release 1.0 (commit f8ef72f) carried r30's figures: SIGNOFF PASS with the
project's own clock_skew open on u_fft.u_buf1_m1 (134.8 ps), which 1.1
closes.

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command, which
judges every check listed in `signoff help checks`), OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make test` | the landing checks (`.ci/run` calls it): model self-test, vectors current, `signoff --only lock,design,bench,coverage,mutants`, zero-start and four-state simulations, and beside them the flow through placement without timing-driven iterations, then early sign-off and the floorplan and scan check on that database |
| `make model` | the model's self-test |
| `make vectors` | regenerates tests/cases from the model |
| `make bench` | the testbench outside `signoff`, every run |
| `make flow-synth` ... `flow-gds` | flow stages (synth, floorplan, place, cts, grt, route, eco, eco-buffer, final, gds); each saves its database in build/rupa/ and is redone only when its inputs' content changes |
| `make flow-eco` | the ECO stage, in the path to GDS: SRAM leads, hold, setup and slew repair on the routed database by threshold-voltage swaps of data cells and clock buffers, with no router (runs/r25_vt_swap_eco_on_r22.rst, runs/r30_full_run.rst) |
| `make flow-eco-buffer` | the ECO stage's second step, in the path to GDS: hold buffers where the swaps left a path under the 8 ps target, and the changed nets alone routed again; with no such path the database passes unchanged and the router is not run (runs/r34_hold_buffer_eco.rst) |
| `make signoff` | every stage to GDS, `signoff run signoff/rupa.toml --release` (the release bars: an open item fails, and the main figures must lie within 2% of the committed record, runs/signoff.csv) and the project's own checks (scripts/own_checks.sh) |
| `make views` | hand-off views in build/views: GDS, abstract LEF, Liberty at SS, TT and FF (one session each), netlist, port module, SPEF, SDC; then scripts/check_views.py |
| `make check` | `signoff` on the function checks |
| `make early` | `signoff --early` on the placed database |

`build/` is created empty by a clean checkout; DEVELOPERS.md describes the
link to a cache folder, the stages' times and memory, and the run records.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | the top-level testbench, the four-state and scan-shift benches, and macro models for the project's own simulations |
| model/ | the bit-exact Python model and burst generator |
| tests/cases/ | generated bench vectors (written by `python3 -m model.cases`) and the bad inputs of the own checks |
| tests/unit/ | unit testbenches of the RTL |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | flow settings and hook scripts: floorplan, macros, pins, power grid, scan, placement repair, clock tree, global-route margins, ECO, views |
| scripts/ | the project's own checks, generators and the layout picture script |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table and run records |
