# Concretion-RUPA

Concretion-RUPA is the OFDMA resource-unit power analyzer of a Wi-Fi 7 analyzer
ASIC. It takes one 320 Msps capture on an AXI4-Stream input, detects 802.11ax and
802.11be trigger-based and MU bursts, decodes their SIG fields on the primary
20 MHz, transforms every data symbol with a memory-based radix-4 FFT of 4096
points, and sums tone power per station and time bin into a grid that is read out
on an AXI4-Stream output after each burst. It is one flat ASAP7 block, `rupa`, with
one clock of 1.2 GHz and ten SRAM macros.

![Overview of r24's routed database: the ten SRAM macros, the units' cells in colour and the notched northeast quarter, with wires and the M8/M9 supply grid hidden (scripts/layout_image.tcl, MODE=overview)](runs/images/r24_overview.png)

**Status: not signed off.** r24 ran `make signoff` and `make views` from an
empty build folder (runs/r24_full_run.rst): synthesis to GDS in 3.7 hours on
12 threads, with no router marker, the ECO stage in the path to GDS, and one
whole sign-off run. Its verdict is SIGNOFF FAIL: 25 checks pass (among them slack, clocks, drc, lvs, mutants, gatesim, equiv and power); ir fails on one VSS rail; electrical is open on slew; and rtl failed only on its pending row, under which nothing failed any more (its seven items pass, and the row is now removed). Its misses, each with its cause, stand in
signoff/pending:

* slew at SS on 48 pins (worst 351 ps against 320), all on nets that never
  switch: tie-driven logic that hierarchical synthesis keeps, 6,502 cells
  with constant outputs, 6,187 of them in u_power's squarers (r26). Yosys's
  hierarchical optimisation removes all but 333 of them in synthesis, but
  has not been through a routed run;
* static IR drop of 3.45% on VSS against 3%, along the row edge under the notch's south edge, which the grid's M1 rail and M5 straps do not reach east of x 156.9 um (first seen on r24);
* the project's clock_skew: u_ingress.u_history leads its registers by 159.9 ps and u_power.u_alloc by 16.6 ps against 30 to 120 (routed, final extraction).

The flow now carries a fix for each of the first two at the stage where
its cause lies, checked there but not yet routed or signed off (r27,
runs/r27_notch_row.rst): synthesis across the kept hierarchy, and a
floorplan whose row under the notch's south edge ends at the inner corner.

Setup and hold pass in both modes at SS, TT and FF after extraction
(setup +22.1 ps at SS, hold +1.7 ps at FF): the ECO stage swaps cells between
threshold-voltage flavours of one footprint on the routed database and needs
no router (runs/r25_vt_swap_eco_on_r22.rst).

## Targets and results

Each figure names the run that made it; runs/index.rst lists the runs and
runs/ holds a record of each, with its commit. r24 started at commit fbaba4c
from an empty build folder; while it ran, the worktree moved to later
commits that changed only the ECO stage's script, the sign-off line, the
pending list and documents, so every stage's input stamp equals that of
commit 36963b4, at which `make signoff` and `make views` ran (the
record gives each move).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the model | 12 of 12 bench runs pass (sign-off's bench, 15 of 15 items); gate-level simulation of both netlists 24 of 24 | r24 signoff |
| Throughput | 24,600/LANES + 1,000 cycles per 4096-point symbol, LANES 2 to 4 | LANES 2: 12,384 cycles (84 over the butterfly work; bound 1,050) | r20 |
| Coverage | 90% of lines and branches | sign-off's coverage passes (3 of 3); r20: 98.5% lines, 98.35% branches | r24 signoff, r20 |
| Mutants | 85% of 30, 70% of 20 in control | mutants passes (2 of 2); the five survivors are r20's (20, 28, 91, 98, 109), which change no port value | r24 signoff |
| Size | 100,000 cells (synthesis may hold 1.5 times) | 109,229 cells mapped at LANES 2, 9% over the planned 100,000 and within the 150,000 that the check allows; of these, 6,502 have constant outputs (r26), and synthesis with hierarchical optimisation maps 100,802; 125,049 cells routed; 16,535 scan flip-flops in 16 chains of 1,033 and 1,034 | r24, r26 |
| Network | one cycle each way, no exception; worst slack and longest routed net recorded | no exception in any mode; no network write among sign-off's worst setup paths; longest routed network net 227.2 um (net22020, scripts/network_route.py); r14: -89.5 ps on 131 network writes | r24 signoff |
| Clock tree | SRAM leads from each macro's slacks, 30 to 120 ps (specification 9.1) | routed, with the final extraction, 16.6 to 159.9 ps: own clock_skew fails on u_ingress.u_history (159.9) and u_power.u_alloc (16.6); the other eight lie within 52.7 to 110.8 ps; r22: 32.1 to 146.7 ps | r24 |
| Timing after the tree | setup at SS, hold at FF | setup -85.99 ps (the power stage's clock-gate enable), hold +6.23 ps, 6,425 hold buffers | r24 |
| Global route | no overflow, timing nearly met | no overflow (19.3% used), setup -66.3 ps on the same enable (the estimate scales slow-corner resistance by 1.2; +22.1 ps after extraction), hold +9.83 ps after 484 hold buffers, 1,112,441 um | r24 |
| Detailed route | no router marker | no marker and no antenna fault after 5 passes, 1.65 h and 40.4 GB on 12 threads, 923,833 um of wire | r24 |
| ECO | the last violations mended on the routed database | threshold-voltage swaps only, no router, 5 min: hold -10.72 to -8.55 ps on the flow's constraints (63 swaps), slew pins 87 to 48; on r22's database setup -4.45 to +11.33 ps and hold -10.02 to +0.34 ps, confirmed by sign-off (r25) | r24, r25 |
| Signed-off timing | setup and hold at SS, TT, FF in func and shift | setup func SS +22.1 ps, TT +154.1, FF +189.9 ps; hold FF +1.7 ps, TT +4.9, SS +14.9 ps (both modes); no violating endpoint; r22: setup -4.4, hold -10.0 ps; r14: setup -89.5 ps (131), hold -7.8 ps | r24 signoff |
| Clock at the ports | port registers near the mean arrival | sign-off's clocks group passes (10 of 10, port_skew among them); own clock_skew: s_axis +36.4 ps, m_axis -18.9 ps from the mean (bound 43.3 ps) | r24 signoff |
| Clock slew | 60 ps | clocks passes: no register clock pin over 60 ps in any mode or corner; r22: one at 85.1 ps | r24 signoff |
| Slew | 320 ps | 48 pins over at SS (worst 351 ps), none at TT and FF, all on nets held constant (r26); r22: 92 pins at SS, worst 455 ps | r24 signoff |
| Port budgets | s_axis 330 ps, m_axis 300 ps, others half a period | in the SDC from the mean clock arrival; sdc (20 of 20), constrained (19 of 19) and exceptions (3 of 3) pass | r24 signoff |
| Outline | L, bounding box about 1.1:1, NE quarter notched | fixed: 316.008 x 287.28 um (90,783 um2), notch 158.004 x 143.64 um, L 68,087 um2; routing obstruction along the notch's inner edges; floorplan check passes on the routed database | r24 |
| Utilization | 46% over the L | 48.1% routed | r24 |
| SLVT share | at most 32% of cells | 1.6% of 125,049 cells | r24 |
| Static IR drop | 3% per rail, fed at the M9 pins | ir FAILS on VSS: 3.45% (24.2 mV) at rupa_sram_clock_2 (159.2, 142.6 um), on the row edge under the notch's south edge, which the grid's M1 rail and M5 straps do not reach east of x 156.9 um (46 instances above 2%); VDD 1.30%; average drop 0.2%; r22 passed | r24 signoff |
| Power | recorded at TT on the workload | power passes (3 of 3): 93.9 mW at TT (clock network 21.6, macros 38.0 from the SRAM estimates, leakage 1.4); SRAM power is the kit's Liberty only, so an estimate | r24 signoff |
| DRC and LVS | no marker, LVS clean | drc passes (3 of 3, on 186 of 928 windows); lvs passes (7 of 7) | r24 signoff |
| rtl | every register paired with the RTL | rtl's seven items pass, with 100 of 51,598 compare points resting on 20,000 random cycles instead of a proof; the group failed only on its pending row (r14: 661 of 15,272 registers unpaired or differing), now removed | r24 signoff |
| Hand-off views | checked against each other and sign-off | `make views` built every view from r24's database; its check passes 67 of 68 items: the SS Liberty's clock-to-output of scan_out[11] lies 41.0 ps below the timing report, beyond the check's 30 ps for the scan outputs; the SPEF files' max and min RC are one extraction, so that item is unchecked | r24 views |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 passed; failed: rtl (its stale pending row only), ir; open: electrical; r22: not finished; r14: SIGNOFF FAIL | r24 signoff |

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
  clocks with leads from their own slacks, gated branches balanced to the
  mean, port registers moved to leaves near the mean, global-route repair
  with a slow-corner wire correction and margins from r14's correlation
  (runs/r18_grt_signoff_correlation.rst), the ECO stage, final views
  written by the project's script.
* Timing: setup and hold pass sign-off in both modes and all three corners
  on r24, through the ECO stage (threshold-voltage swaps on the routed
  database; r25 and r24). The flow's own timer on the routed extraction
  gave r22's sign-off figures to the hundredth (r25).
* Network writes: no network write among sign-off's worst paths (r19, r22,
  r24).
* Routing: no router marker after 5 passes (r22, r24), 1.65 h on 12 threads.
* Clock at the ports: sign-off's port_skew passes on r22 and r24, and the
  port registers lie within own clock_skew: s_axis +36.4 ps, m_axis -18.9 ps from the mean (bound 43.3 ps) of the mean arrival.
* Scan chains grouped by clock tree with four inverters at each change of
  tree: 29 changes (r24).
* The project's own checks: four-state reset simulation (in CI), scan shift
  simulation of the final netlist, SLVT share, utilization over the L, clock
  arrival at ports and macros, floorplan and scan check, routed length of the
  network's nets. Each is seen to fail on a bad input.

Open:

* Slew at SS on 48 pins of constant nets (see Status). Since r27 the flow
  synthesizes across the kept hierarchy (SYNTH_OPT_HIER), which maps
  100,802 cells against r24's 109,229 and leaves 333 constant cells in
  r26's trial; no routed run or sign-off has read that netlist yet
  (runs/r27_notch_row.rst).
* Static IR drop on VSS along the row edge under the notch (3.45%, r24):
  the grid's M1 rail along that edge stops at x 156.9 um and the M5
  straps below it, so that edge was fed along the cells' own rail. Since
  r27 the floorplan shortens that row to the inner corner (flow/rows.tcl);
  on r27's floorplan every row east of the corner has both rails crossed
  by its net's straps. No routed run or sign-off has read it yet.
* The flow at the current commit differs from r24's in those two settings,
  so r24's figures below are of commit 36963b4's flow, not of the
  current one.
* SRAM leads: two macros outside 30 to 120 ps after routing (own
  clock_skew, r24); the tree aims with placement parasitics.
* The project's own clock_skew reads final.spef, in which the nets of the
  four-inverter scan delays carry names that the timer does not match
  (STA-1648 and STA-1650 warnings), so those data nets go unannotated in
  that check; the clock nets that it measures are not among them.
* The hand-off views' clock-to-output of scan_out[11] differs from the
  timing report by 41 ps at SS, beyond the check's 30 ps for the scan
  outputs (r24, `make views`; 18.7 ps at FF and 26.7 ps at TT, within it).
* Whether a write at a reset edge is dropped or completes is not checked: the
  buffers' contents are undefined after reset, so no port shows it (r20).
* u_sig still holds logic for skipped windows, which the specification no
  longer has; mutant 98 survives on it.
* The four-state simulation runs in Icarus on a copy of the RTL whose power
  stage arrays are declared packed, since Icarus cannot read them unpacked.
* The scan shift simulation simulates the cells on the scan path only.
* From a random start the RTL's own assertions in u_grid, u_fft and u_power
  can fire at the first two edges, since their disable is the unit reset
  register, which holds its power-up value until then. sign-off's gate-level
  runs carry no assertions, so this shows only in an RTL simulation from a
  random start.
* The ECO stage's global-route trial reads setup on long paths pessimistically
  (r24: -66 ps there, +22 ps after extraction), and a clock-side setup round
  that it suggested broke hold through paths outside its guards; it was
  dropped.

## Release 1.0

Release 1.0 is the commit that carries this section. Its figures are r24's:
`make signoff` and `make views` ran in r24's build folder at commit 36963b4,
whose flow, constraints, RTL and scripts this commit keeps unchanged; the
later commits add records, documents and the pending list only.

* Contents: RTL, testbench and model; constraints by mode; the flow from
  synthesis to GDS with the ECO stage; the sign-off configuration and the
  project's own checks; the hand-off views' scripts (`make views`) and
  their check; specification, interface, design review and integration
  notes; run records r01 to r26.
* Sign-off verdict: SIGNOFF FAIL, not signed off. ir fails on VSS (3.45%
  against 3%), electrical is open on 48 slew pins of constant nets, and the
  rtl group failed only on a pending row that no longer had anything under
  it (removed since). Timing, clocks, drc, lvs and the function checks pass.
* Own checks: clock_skew fails on two SRAM leads (u_ingress.u_history
  159.9 ps, u_power.u_alloc 16.6 ps against 30 to 120); the others pass.
* Views: every view built by `make views` from r24's database; 67 of 68 check items pass (scan_out[11]'s clock-to-output at SS is 41.0 ps off the report, beyond 30 ps); the max and min RC of the SPEF files are unchecked, since the kit has one extraction corner
* Open items: signoff/pending and the list above.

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
| `make flow-synth` ... `flow-gds` | flow stages (synth, floorplan, place, cts, grt, route, eco, final, gds); each saves its database in build/rupa/ and is redone only when its inputs' content changes |
| `make flow-eco` | the ECO stage, in the path to GDS: hold, setup and slew repair on the routed database by threshold-voltage swaps, with no router (runs/r25_vt_swap_eco_on_r22.rst) |
| `make signoff` | every stage to GDS, `signoff run signoff/rupa.toml --record` and the project's own checks (scripts/own_checks.sh) |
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
