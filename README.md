# Concretion-RUPA

Concretion-RUPA is the OFDMA resource-unit power analyzer of a Wi-Fi 7 analyzer
ASIC. It takes one 320 Msps capture on an AXI4-Stream input, detects 802.11ax and
802.11be trigger-based and MU bursts, decodes their SIG fields on the primary
20 MHz, transforms every data symbol with a memory-based radix-4 FFT of 4096
points, and sums tone power per station and time bin into a grid that is read out
on an AXI4-Stream output after each burst. It is one flat ASAP7 block, `rupa`, with
one clock of 1.2 GHz and ten SRAM macros.

![Overview of r39's routed database: the ten SRAM macros, the units' cells in colour and the notched northeast quarter, with wires and the M8/M9 supply grid hidden (scripts/layout_image.tcl, MODE=overview, WIDTH=900)](runs/images/r39_overview.png)

**Status: SIGNOFF PASS at the release bars on r39, with every one of the
project's own checks passing.** r39 built the block from synthesis to GDS
with the RTL, constraints and flow of commit 5b406f7, and ran `make record`
(one whole sign-off run with `--record`), the own checks and `make views`
at commit 46b8ef3, whose later changes touch only the bench, the model, the
documents and the view scripts (runs/r39_full_run.rst). `make signoff` then
ran on the same database at ab70bf4, with the same stage inputs, so no stage
was redone: sign-off with `--release` gave `SIGNOFF PASS rupa: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults`, its record group
found all 16 main figures within 2% of runs/signoff.csv, and the project's
own checks passed 5 of 5. r40 rebuilt the same layout from a clean clone
and gave the same verdict and figures (runs/r40_repeat_run.rst).

r39 carries four changes from r36, the earlier signed-off layout: a grid
readout that starts while the previous one still clears row 148 now waits
for that clear, a live burst with N = 0 is no longer rejected as late,
`scan_en` is timed in the shift mode against its 2.0 ns budget, and the
final and GDS stages are redone when their own inputs change.

## Targets and results

Each figure names the run that made it; runs/index.rst lists the runs and
runs/ holds a record of each, with its commit. The figures are r39's (flow at
5b406f7; sign-off with `--record`, own checks and views at 46b8ef3; the
release run at ab70bf4, with the same stage inputs, gave the same figures). Figures of earlier runs stand in runs/ and no longer describe the
block.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the model | 12 of 12 bench runs pass (sign-off's bench, 15 of 15 items), among them the grid readouts back to back and the live burst with N = 0, which fail on a4059bd's RTL; gate-level simulation of both netlists 24 of 24 | r39 signoff |
| Throughput | 24,600/LANES + 1,000 cycles per 4096-point symbol, LANES 2 to 4 | LANES 2: 12,384 cycles (84 over the butterfly work; bound 1,050) | r39 signoff |
| Coverage | 90% of lines and branches | 98.5% of lines (3,241 of 3,290), 98.35% of branches (1,674 of 1,702) | r39 signoff |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% of all (28 of 30, 3 proved equivalent, 1 set aside), 85% of control (17 of 20); survivors 20, 28, 91, 98 and 109, which change no port value | r39 signoff |
| Size | 100,000 cells (synthesis may hold 1.5 times) | 100,957 cells mapped at LANES 2 with synthesis across the kept hierarchy, 93,277 without buffers and ties (sign-off's size); 109,846 cells routed (ten macros included), 5,867 of them hold buffers; 16,453 scan flip-flops in 16 chains of 1,028 and 1,029 | r39 |
| Network | one cycle each way, no exception; worst slack and longest routed net recorded | no exception in any mode; the block's worst setup path, +24.1 ps at SS, is u_ingress/u_nco/stage1_address[3] into stage2_c_negative[2]; longest routed network net 184.1 um (u_fft/u_network/net15666, scripts/network_route.py) | r39 signoff |
| Clock tree | SRAM leads from each macro's slacks, 30 to 120 ps (specification 9.1) | routed, with the flow's extraction: 38.9 to 96.3 ps; own clock_skew passes on the final extraction, 38.8 to 96.3 ps | r39 |
| Timing after the tree | setup at SS, hold at FF | setup +0.007 ps after repair and -18.40 ps after legalisation, hold +13.59 ps with a 15 ps margin, 5,798 hold buffers | r39 |
| Global route | no overflow, timing nearly met | 379 repeaters on 340 wires over 120 um first; no overflow (16.95% used), setup +11.7 ps, hold +10.0 ps, 69 hold buffers, 990,290 um | r39 |
| Detailed route | no router marker | no marker after 7 passes, 87 min in the router's passes and 38.0 GB on 12 threads, 812,386 um of wire | r39 |
| ECO | the last violations mended on the routed database | threshold-voltage swaps, no router, hold target 8 ps: hold +0.25 to +8.05 ps on the flow's constraints (40 hold swaps, 1 clock buffer swap), setup +24.11 ps unchanged, no slew violator; hold buffers with routing of the changed nets: none needed, database unchanged; on r31's database (r34) one buffer and two nets routed again; at a 12 ps target on r36's (r38) 52 buffers and 19 router markers left, the step stops | r39, r34, r38 |
| Signed-off timing | setup and hold at SS, TT, FF in func and shift | setup func SS +24.1 ps, TT +145.6 ps, FF +196.7 ps; hold SS +30.4 ps, TT +17.1 ps, FF +8.0 ps (both modes) | r39 signoff |
| Scan enable | timed in a signed-off mode against one stated budget | shift mode, 2.0 ns outside: setup +1,468 ps at SS (u_power/u_clock_gate/u_icg/SE), hold +10.1 ps at FF (u_fft/u_network/captured[0][204]/SE); tree to the 16,464 SE pins 103.6 to 1,228.8 ps at SS, 69.1 to 875.7 ps at TT, 49.4 to 683.9 ps at FF, without derates | r39 signoff, r39 views |
| Clock at the ports | port registers near the mean arrival | sign-off's clocks group passes (10 of 10): port_skew in func 27.1 ps at SS against 41.7, in shift 46.3 ps against 250 over the 16,453 scan flip-flops that scan_en reaches; own clock_skew: s_axis -9.7 ps, m_axis +4.1 ps from the mean (bound 43.3 ps) | r39 signoff |
| Clock slew | 60 ps | clocks passes: worst register clock pin 20.1 ps at TT | r39 signoff |
| Slew | 320 ps | electrical passes (13 of 13): no pin over at any corner, worst 270.6 ps at SS on wire23269/A | r39 signoff |
| Port budgets | s_axis 330 ps, m_axis 300 ps, others half a period | in the SDC from the mean clock arrival; sdc (20 of 20), constrained (19 of 19) and exceptions (3 of 3) pass | r39 signoff |
| Outline | L, bounding box about 1.1:1, NE quarter notched | fixed: 316.008 x 287.28 um (90,783 um2), notch 158.004 x 143.64 um, L 68,087 um2; floorplan check passes on the placed and routed databases | r39 |
| Utilization | 46% over the L | 45.8% routed | r39 |
| SLVT share | at most 32% of cells | 1.4% of 109,836 cells | r39 |
| Static IR drop | 3% per rail, fed at the M9 pins | ir passes: VDD 1.28% (8.9 mV, at (156.4, 85.6 um)), VSS 1.14% (8.0 mV, at (48.5, 144.7 um)) | r39 signoff |
| Power | recorded at TT on the workload | power passes (3 of 3): 92.2 mW at TT (clock network 20.6, macros 37.8 from the SRAM estimates, leakage 1.4); SRAM power is the kit's Liberty only, so an estimate | r39 signoff |
| DRC and LVS | no marker, LVS clean | drc passes (3 of 3, 258 rules; the GDS holds every wire, via, pin and cell of the database); lvs passes (7 of 7) | r39 signoff |
| rtl | every register paired with the RTL | rtl's seven items pass; 69 of 16,748 registers' next states rest on 64 random runs of 20,000 cycles instead of a proof | r39 signoff |
| Hand-off views | checked against each other and sign-off | `make views` built every view from r39's database, and its check passes 71 of 71 items (the Liberty's clock-to-output within 15.5 ps of the timing report at SS, on scan_out[8] against the scan outputs' 30 ps; insertion delay within 0.3 ps of sign-off's; the scan-enable tree reaches all 16,464 SE pins at each corner); the SPEF files' max and min RC are one extraction, so that item is unchecked | r39 views |
| Sign-off | SIGNOFF PASS | `--record` run: `SIGNOFF PASS rupa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`; release run (`make signoff`): `SIGNOFF PASS rupa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, record 18 of 18 | r39 signoff, r39 release |

## What is closed and what is open

Closed:

* Specification, interface, design review and integration notes (doc/),
  with the fixed outline.
* Bit-exact model and burst generator; 12 generated bench runs.
* RTL of every unit at full size with all ten macros; LANES 2. A grid
  readout that starts while the previous one still clears row 148 waits
  for that clear (commit 5326c75), and in live operation a burst with N = 0
  frames no data window, so it is never rejected with LATE (f44f5cf). In
  replay such a burst still waits at the place of its data symbol 0 until
  the decision, which fixes the sample where the search restarts.
* Self-checking testbench, 12 runs, all pass. record_queue reads grid
  records back to back after queued records at BINS 3, 6, 5 and 1, and
  live_backpressure ends with a live burst with N = 0; both fail on the RTL
  before those two fixes (a4059bd). The reset run puts resets on every edge
  of the network's engine and fill writes. Coverage and mutants pass in
  `signoff`, and CI runs both.
* Constraints by mode. scan_en is held at 0 in func and left free in shift,
  so its tree to the 16,464 SE pins of the scan flip-flops and clock gates
  is signed off against the shift budget of 2.0 ns outside the block; the
  flow builds it to the same budget (six functional cycles from a 2.0 ns
  input delay).
* Flow from synthesis to GDS with the project's hooks: L floorplan with the
  notch obstruction, macros by query, pins by interface, M1 to M9 grid with
  M9 pins, scan swap and 16 chains stitched by placement and grouped by
  clock tree, placement repair after legalization, SRAM clocks with leads
  from their own slacks, gated branches balanced to the mean, port
  registers moved to leaves near the mean, a repeater on every wire over
  120 um before global route, global-route repair with a slow-corner wire
  correction, the ECO stage's two steps (threshold-voltage swaps, then hold
  buffers with routing of the changed nets only), final views written by the
  project's script. Every stage, the final and GDS stages included, is
  redone when the content of its inputs changes.
* Timing: setup and hold pass sign-off in both modes and all three corners
  on r39 (setup +24.1 ps at SS, hold +8.0 ps at FF). The ECO stage swaps
  threshold-voltage flavours on the routed database without the router and
  repairs hold to 8 ps, so that a chip's flat timing, which can read hold
  inside a block a few ps worse, keeps margin; its second step inserts hold
  buffers where the swaps leave a path under 8 ps and routes only the
  changed nets (r34: one buffer, two nets). On r39 the swaps reached the
  target, so the second step wrote the database unchanged.
* SRAM clock leads within the specification's 30 to 120 ps, slew, clock
  slew, static IR drop, port skew, DRC and LVS pass on r39 (figures above).
* Routing: no router marker after 7 passes in 87 minutes on 12 threads
  (r39); a full run from an empty build folder took 4.0 hours to GDS on
  this machine, about 2.3 times r36's 1.7 hours on the machine before.
* Reproduction: r40 rebuilt r39 from a clean clone with an empty build
  folder (flow at e5e2191, `make signoff` at 6f4d2d5, stage inputs those of
  5b406f7): every stage's log equals r39's but for names and times; the
  floorplan, placed and tree databases, the final netlist and constraints
  and the final DEF with every wire are byte for byte equal, strmcmp finds
  the GDS files equal (they differ only in their dates), and its release
  run gave `SIGNOFF PASS rupa: 29 passed` with 89 of 90 report figures
  equal (the 90th is a run time), own checks 5 of 5. The later databases'
  binary files differ in bytes that no reading of them shows; that was not
  traced. r32, r35 and r36 rebuilt earlier runs the same way.
* Hand-off views: `make views` built every view from r39's database, and its check passes 71 of 71 items (the Liberty's clock-to-output within 15.5 ps of the timing report at SS, on scan_out[8] against the scan outputs' 30 ps; insertion delay within 0.3 ps of sign-off's; the scan-enable tree reaches all 16,464 SE pins at each corner); the SPEF files' max and min RC are one extraction, so that item is unchecked on r39. The views hold the GDS, the abstract LEF, a
  Liberty model for each of SS, TT and FF, the netlist and its port list, SPEF
  for SS and FF and the func and shift constraints, which leave scan_en free;
  the scan-enable tree's delays at each corner go to the views' work folder
  (flow/views.tcl).
* The project's own checks: four-state reset simulation (in CI), scan shift
  simulation of the final netlist, SLVT share, utilization over the L, clock
  arrival at ports and macros, floorplan and scan check, routed length of the
  network's nets. Each is seen to fail on a bad input.

Open (nothing stands in signoff/pending; the weaknesses below are listed
as found):

* Setup at SS is +24.1 ps on r39 against +39.3 ps on r33 to r36. r39's
  worst path, u_ingress/u_nco/stage1_address[3] into stage2_c_negative[2],
  takes 759.1 ps from clock pin to D, 102.9 ps of it in two BUFx16f
  repeaters in series on the NCO table's address, with 0.2 ps of skew once
  the common path's pessimism is removed (release run's report at SS). r33
  to r36 kept no report of their worst paths, so where the 15 ps went
  between the layouts was not traced.
* The timer's cached worst setup slack goes stale between the ECO stage's
  swaps (r31's database: -1,839 ps after the first clock buffer swap, where
  report_checks gave +30.22 ps). The stage's guards count from the
  enumerated path ends, which read right at every swap; the timer's internal
  cause was not traced.
* The hold margin of 15 ps brings 5,798 hold buffers at the clock tree
  stage of r39 (5,867 in its final database, 2.8% of the standard-cell
  area, 4,391 of their 5,309 chains ending on a scan input). A margin of
  10 ps, tried on r36's placed database (r37), halved them and passed
  sign-off's timing, routing, electrical, clocks and power groups; the flow
  keeps 15 ps, since the change needs a whole run, a record and a release
  run.
* The ECO stage's buffer step has routed one case on the block clean (r34:
  one buffer, two nets). At a 12 ps target on r36's database (r38) it
  inserted 52 buffers, and the router left 19 markers in one crowded patch
  where the network meets the demapper, also after the 13 nets named in them
  were freed and routed again; their cause lies in where the new buffers
  were legalized, which was not read further. The step stops there and
  writes no database. Its reroute after an access-point stop has not
  occurred. When the step routes it needs 40 to 42 GB, so it cannot run
  beside another routing or sign-off run. r39's hold rests on swaps alone.
* The scan-enable tree meets its shift budget by +1,468 ps, but its hold at
  FF is +10.1 ps on u_fft/u_network/captured[0][204]/SE, which the ECO
  stage mended with a clock buffer swap; the flow builds the tree with a
  multicycle of six functional cycles, which only sign-off's shift mode
  checks against the documents' budget.
* The long-wire repeaters were judged on one clock tree database (r32's)
  and one routed run (r33). The resizer notes that a limit under 151 um
  adds wire delay on its model (RSZ-0065).
* The clock tree's flavour step re-estimates the placement parasitics for
  each of nine pairs on each macro off its aim, which makes the tree stage
  the second longest (r39: 39 minutes).
* Whether a write at a reset edge is dropped or completes is not checked: the
  buffers' contents are undefined after reset, so no port shows it (r20).
* u_sig still holds logic for skipped windows, which the specification no
  longer has; mutant 98 survives on it. The other survivors (20, 28, 91,
  109) change no port value in any run.
* record_queue runs with its output ready in every cycle outside its holds,
  since random backpressure moved the grid readout collision that it must
  meet; random output backpressure stays in he_mu, eht_tb, eht_mu and
  grid_conflict.
* The four-state simulation runs in Icarus on a copy of the RTL whose power
  stage arrays are declared packed, since Icarus cannot read them unpacked.
* The scan shift simulation simulates the shift cone only: the scan
  flip-flops and every cell that reaches their clock, SE and SI pins or a
  scan output, clock tree and clock gates included; the logic before the D
  pins is left out, and capture cycles are not simulated at gate level.
* From a random start the RTL's own assertions in u_grid, u_fft and u_power
  can fire at the first two edges, since their disable is the unit reset
  register, which holds its power-up value until then. Sign-off's gate-level
  runs carry no assertions, so this shows only in an RTL simulation from a
  random start.
* The ECO stage's global-route trial reads setup on long paths
  pessimistically (r24: -66 ps there, +22 ps after extraction).

## Releases

### 1.6

Release 1.6 is the commit that carries this section. Its figures are r39's:
the flow at 5b406f7 from an empty build folder, one whole sign-off run
with `--record`, the own checks and the views at 46b8ef3, and `make
signoff` at ab70bf4, whose stage inputs are 5b406f7's.

* Contents: the grid readout that waits for the previous clear, the live
  burst with N = 0 that is never late, scan_en timed in the shift mode, the
  final and GDS stages stamped by their own inputs, the scan-enable tree's
  delays in the views, twelve bench runs that include the cases of both RTL
  faults, and the interface and specification amended where a reader had to
  guess.
* Sign-off verdict at the release bars: `SIGNOFF PASS rupa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, the record group 18 of 18 (the `--record` run before it: 28 passed, record not applicable).
* Own checks: 5 of 5 pass.
* Views: `make views` built every view from r39's database, and its check passes 71 of 71 items (the Liberty's clock-to-output within 15.5 ps of the timing report at SS, on scan_out[8] against the scan outputs' 30 ps; insertion delay within 0.3 ps of sign-off's; the scan-enable tree reaches all 16,464 SE pins at each corner); the SPEF files' max and min RC are one extraction, so that item is unchecked.
* Reproduction: r40 rebuilt r39 from a clean clone and its release run gave
  the same verdict and figures.
* Open items: none in signoff/pending; the weaknesses listed above.

### Earlier releases

Releases 1.0 to 1.5 (commits f8ef72f, 6709bb6, 0963bc8, 64c4607, 10ef204
and cdad7d7) carried the figures of r30 to r33, r35 and r36, on the RTL
before 5326c75 and f44f5cf; their runs' records are in runs/. 1.4 and 1.5
were signed off at the release bars.

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command, which
judges every check listed in `signoff help checks`), OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make test` | the landing checks (`.ci/run` calls it): model self-test, vectors current, `signoff --only lock,design,bench,coverage,mutants`, zero-start and four-state simulations, and beside them the flow through placement without timing-driven iterations or design repair, then early sign-off and the floorplan and scan check on that database |
| `make model` | the model's self-test |
| `make vectors` | regenerates tests/cases from the model |
| `make bench` | the testbench outside `signoff`, every run |
| `make flow-synth` ... `flow-gds` | flow stages (synth, floorplan, place, cts, grt, route, eco, eco-buffer, final, gds); each saves its database in build/rupa/ and is redone only when its inputs' content changes |
| `make flow-eco` | the ECO stage, in the path to GDS: SRAM leads, hold, setup and slew repair on the routed database by threshold-voltage swaps of data cells and clock buffers, with no router (runs/r25_vt_swap_eco_on_r22.rst, runs/r30_full_run.rst) |
| `make flow-eco-buffer` | the ECO stage's second step, in the path to GDS: hold buffers where the swaps left a path under the 8 ps target, and the changed nets alone routed again; with no such path the database passes unchanged and the router is not run (runs/r34_hold_buffer_eco.rst) |
| `make signoff` | every stage to GDS, `signoff run signoff/rupa.toml --release` (the release bars: an open item fails, and the main figures must lie within 2% of the committed record, runs/signoff.csv) and the project's own checks (scripts/own_checks.sh) |
| `make record` | one sign-off run with `--record`, which renews runs/signoff.csv |
| `make views` | hand-off views in build/views: GDS, abstract LEF, Liberty at SS, TT and FF (one session each), netlist, port module, SPEF, SDC, and the scan-enable tree's delays; then scripts/check_views.py |
| `make check` | `signoff` on the function checks |
| `make early` | `signoff --early` on the placed database |

Three trial scripts stay outside the flow, sign-off and CI:
scripts/trial_seed.sh (seeds a trial's build folder from a finished run's
early stages), scripts/trial_eco_buffer.sh (runs the ECO buffer step at
another hold target) and scripts/hold_buffers.py (counts a database's hold
buffers by what they feed). They ran on r36's databases at commits aac410d
(r37) and 1fdf122 (r38); r39's layout does not need them.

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
| scripts/ | the project's own checks, generators, trial scripts and the layout picture script |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table and run records |
