# Concretion-RUPA

Concretion-RUPA is the OFDMA resource-unit power analyzer of a Wi-Fi 7 analyzer
ASIC. It takes one 320 Msps capture on an AXI4-Stream input, detects 802.11ax and
802.11be trigger-based and MU bursts, decodes their SIG fields on the primary
20 MHz, transforms every data symbol with a memory-based radix-4 FFT of 4096
points, and sums tone power per station and time bin into a grid that is read out
on an AXI4-Stream output after each burst. It is one flat ASAP7 block, `rupa`, with
one clock of 1.2 GHz and ten SRAM macros.

![Overview of r30's routed database: the ten SRAM macros, the units' cells in colour and the notched northeast quarter, with wires and the M8/M9 supply grid hidden (scripts/layout_image.tcl, MODE=overview, WIDTH=900; the same picture as r29's to the byte, since r30 differs in threshold-voltage flavours only)](runs/images/r30_overview.png)

**Status: signed off, SIGNOFF PASS, with one of the project's own checks
open.** r30 ran `make signoff` and `make views` from an empty build folder
(runs/r30_full_run.rst): synthesis to GDS in 1.43 hours on 12 threads, no
router marker, the ECO stage in the path to GDS, and one whole sign-off run
whose verdict is `SIGNOFF PASS rupa: 27 passed` (setup +40.9 ps at SS, hold
+3.1 ps at FF, in both modes and all three corners; electrical, clocks, ir,
drc, lvs, rtl, equiv, gatesim, mutants, coverage and power among them).
`make signoff` still ends in failure, since the project's own checks run
after sign-off and one of them misses; it stands in signoff/pending:

* clock_skew: u_fft.u_buf1_m1 leads its registers by 134.8 ps against the
  specification's 30 to 120 ps (section 9.1). The tree aims each SRAM lead
  with placement parasitics; this macro's own clock buffer sits at its tap,
  far from its clock pin, and the routed wire moved the lead by +27 ps. The
  ECO stage moved that buffer to the slowest flavour (144.3 to 134.8 ps)
  and brought the three other leads that r29 left outside into the window.

r30 closed r29's last sign-off miss, hold at FF on two scan paths (-6.5 ps),
with two new steps of the ECO stage: on a hold path that the data side
cannot mend, the launch register's leaf clock buffer and the one above it go
one threshold-voltage flavour slower and the capture register's one flavour
faster, each guarded over every register it clocks; and each SRAM's own
clock buffer moves a flavour where its lead is outside the window.

## Targets and results

Each figure names the run that made it; runs/index.rst lists the runs and
runs/ holds a record of each, with its commit. r30 started at commit 6ea353d
from an empty build folder, and its worktree moved to a2be24d during
placement; the two differ in signoff/pending alone, which sign-off read at
a2be24d. The later commits keep that flow, RTL, constraints and sign-off
configuration, and change documents, run records, the pending row's text
and the picture's name.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the model | 12 of 12 bench runs pass (sign-off's bench, 15 of 15 items); gate-level simulation of both netlists 24 of 24 | r30 signoff |
| Throughput | 24,600/LANES + 1,000 cycles per 4096-point symbol, LANES 2 to 4 | LANES 2: 12,384 cycles (84 over the butterfly work; bound 1,050) | r30 signoff, r20 |
| Coverage | 90% of lines and branches | 98.5% of lines, 98.35% of branches | r30 signoff |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% of all, 85% of control; the five survivors are r20's (20, 28, 91, 98, 109), which change no port value | r30 signoff |
| Size | 100,000 cells (synthesis may hold 1.5 times) | 100,802 cells mapped at LANES 2 with synthesis across the kept hierarchy, 93,143 without buffers and ties (sign-off's size); r24's hierarchical synthesis without it mapped 109,229, 6,502 of them with constant outputs (r26); 110,893 cells routed, 6,995 of them hold buffers at the tree; 16,450 scan flip-flops in 16 chains of 1,028 and 1,029 | r30 |
| Network | one cycle each way, no exception; worst slack and longest routed net recorded | no exception in any mode; no network write among sign-off's worst setup paths; longest routed network net 171.8 um (u_fft/u_network/net15262, scripts/network_route.py); r14: -89.5 ps on 131 network writes | r30 signoff |
| Clock tree | SRAM leads from each macro's slacks, 30 to 120 ps (specification 9.1) | routed, with the final extraction, 30.3 to 134.8 ps: own clock_skew fails on u_fft.u_buf1_m1 (134.8) alone; r29: four outside (24.3 to 144.3) | r30 |
| Timing after the tree | setup at SS, hold at FF | setup +0.03 ps, hold +12.73 ps with a 15 ps margin, 6,995 hold buffers (r28: 2,476 at 10 ps) | r30 |
| Global route | no overflow, timing nearly met | no overflow (17.0% used), setup +27.1 ps, 178 hold buffers, 994,073 um | r30 |
| Detailed route | no router marker | no marker and no antenna fault after 7 passes, 38 min in the router and 38.4 GB on 12 threads, 817,655 um of wire (r24: 1.65 h) | r30 |
| ECO | the last violations mended on the routed database | threshold-voltage swaps only, no router, 3.6 min: hold -18.34 to +3.09 ps on the flow's constraints (36 data-side, 10 clock buffer and 5 SRAM clock buffer swaps), setup +40.91 ps unchanged, no slew violator; r29: hold to -6.53 ps | r30 |
| Signed-off timing | setup and hold at SS, TT, FF in func and shift | setup func SS +40.9 ps, TT +174.3, FF +219.7 ps; hold SS +20.7 ps, TT +10.6 ps, FF +3.1 ps (both modes); r29: hold -6.5 ps at FF on 2 endpoints | r30 signoff |
| Clock at the ports | port registers near the mean arrival | sign-off's clocks group passes (10 of 10, port_skew 32.1 ps against 41.7); own clock_skew: s_axis +11.6 ps, m_axis +11.6 ps from the mean (bound 43.3 ps) | r30 signoff |
| Clock slew | 60 ps | clocks passes: worst register clock pin 22.2 ps at TT; r28: two pins at 123.2 and 67.2 ps on trunk nets | r30 signoff |
| Slew | 320 ps | electrical passes: no pin over at any corner, worst 289.7 ps at SS; r28: 16 pins at FF on one net of 89 loads; r24: 48 pins on constant nets | r30 signoff |
| Port budgets | s_axis 330 ps, m_axis 300 ps, others half a period | in the SDC from the mean clock arrival; sdc (20 of 20), constrained (19 of 19) and exceptions (3 of 3) pass | r30 signoff |
| Outline | L, bounding box about 1.1:1, NE quarter notched | fixed: 316.008 x 287.28 um (90,783 um2), notch 158.004 x 143.64 um, L 68,087 um2; routing obstruction along the notch's inner edges; floorplan check passes on the routed database | r30 |
| Utilization | 46% over the L | 45.9% routed | r30 |
| SLVT share | at most 32% of cells | 1.7% of 110,893 cells | r30 |
| Static IR drop | 3% per rail, fed at the M9 pins | ir passes: VDD 0.85% (5.9 mV), VSS 0.84% (5.9 mV), both near (48.9, 150 to 160 um); r24: VSS 3.45% at the notch's south edge, fixed by flow/rows.tcl (r27, r28) | r30 signoff |
| Power | recorded at TT on the workload | power passes (3 of 3): 92.6 mW at TT (clock network 20.9, macros 37.9 from the SRAM estimates, leakage 1.4); SRAM power is the kit's Liberty only, so an estimate | r30 signoff |
| DRC and LVS | no marker, LVS clean | drc passes (3 of 3, 0 violations on 186 of 928 windows); lvs passes (7 of 7) | r30 signoff |
| rtl | every register paired with the RTL | rtl's seven items pass; 68 of 16,744 registers' next states rest on 20,000 random cycles in 64 runs instead of a proof | r30 signoff |
| Hand-off views | checked against each other and sign-off | `make views` built every view from r30's database; its check passes 68 of 68 items (the Liberty's clock-to-output within 14.9 ps of the timing report at SS); the SPEF files' max and min RC are one extraction, so that item is unchecked | r30 views |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record; r29: SIGNOFF FAIL (hold); r28, r24: SIGNOFF FAIL | r30 signoff |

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
  on r30 (setup +40.9 ps at SS, hold +3.1 ps at FF). The ECO stage swaps
  threshold-voltage flavours on the routed database without the router,
  data cells and, since r30, clock buffers under guards over every register
  they clock (r25, r24, r28, r29, r30).
* Slew, clock slew and static IR drop pass sign-off on r29 and r30: a fanout bound
  for the resizer (flow/fanout.tcl), registers moved off trunk clock nets
  (flow/cts_repair.tcl), synthesis across the kept hierarchy and the row
  under the notch cut at the inner corner (flow/rows.tcl).
* Network writes: no network write among sign-off's worst paths (r19, r22,
  r24, r28, r29, r30).
* Routing: no router marker after 7 passes in 38 to 42 minutes on 12
  threads (r28, r29, r30); a full run from an empty build folder takes about
  1.45 hours to GDS and 30 minutes of sign-off.
* Clock at the ports: sign-off's port_skew passes on r22, r24, r28, r29 and
  r30, and the port registers lie within own clock_skew's bound (r30: s_axis
  and m_axis +11.6 ps from the mean, bound 43.3 ps).
* Hand-off views: 68 of 68 check items on r29 and r30, with the port
  buffers at their pins (flow/port_buffers.tcl).
* Scan chains grouped by clock tree with four inverters at each change of
  tree: 21 changes (r29, r30).
* The project's own checks: four-state reset simulation (in CI), scan shift
  simulation of the final netlist, SLVT share, utilization over the L, clock
  arrival at ports and macros, floorplan and scan check, routed length of the
  network's nets. Each is seen to fail on a bad input.

Open:

* SRAM lead of u_fft.u_buf1_m1: 134.8 ps against 30 to 120 (own
  clock_skew, r30; see Status). The tree aims with placement parasitics,
  the macro's own clock buffer sits at its tap rather than at the clock pin,
  and one flavour step in the ECO stage (about 10 ps) was not enough.
* The nets of the scan chains' delay buffers (83 of them,
  flow/scan_stitch.tcl) carry the capture register's hierarchical name,
  dividers included, in their flat names. OpenROAD's SPEF reader does not
  match them (STA-1648 and STA-1650 warnings, 1,169 lines in r30's physical
  check and 1,337 in its ECO stage), so the project's physical check and the
  ECO stage time those nets without parasitics. The clock nets that the
  physical check measures are not among them; the ECO stage's view of the scan
  paths through them rests on pin loads alone, and sign-off, which reads its
  own extraction with no such warning, judges them. Escaping the divider in
  the SPEF did not help (r30); renaming the buffers changes the netlist and
  needs a new run.
* The ECO stage's timer state went stale once, in its trial on r29's database
  and again in r30, after a clock buffer swap: the design's worst setup read
  -1,824.95 ps in the session, the swap was undone and taken again in the next
  round. Its after column, timed on the extraction read afresh, equals
  sign-off's; a guard that read such a stale slack could refuse a good swap or keep
  a bad one, which only the after column and sign-off would show.
* The hold margin of 15 ps brought 6,995 hold buffers at the clock tree
  stage (r28: 2,476 at 10 ps); r30's hold after routing rests on the ECO
  stage's clock buffer swaps (+3.1 ps at FF), with no hold buffer added
  after routing.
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
  dropped; r30's clock-side hold steps guard every register a swapped
  buffer clocks, and the design's hold TNS and worst setup. On r28 the
  stage's own after column read setup at -1,827 ps while the written
  database timed +31.2 ps; since r29 the column is timed on the extraction
  read afresh.

## Release 1.0

Release 1.0 is the commit that carries this section. Its figures are r30's:
`make signoff` and `make views` ran in r30's build folder from an empty
start, every stage at commit 6ea353d and sign-off with a2be24d's pending
list (the only difference between the two); this commit keeps that flow,
RTL, constraints and sign-off configuration, and adds records, documents,
the pending row's text and the picture.

* Contents: RTL, testbench and model; constraints by mode; the flow from
  synthesis to GDS with the ECO stage; the sign-off configuration and the
  project's own checks; the hand-off views' scripts (`make views`) and
  their check; specification, interface, design review and integration
  notes; run records r01 to r30.
* Sign-off verdict: SIGNOFF PASS rupa: 27 passed; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults, record.
* Own checks: clock_skew fails on one SRAM lead (u_fft.u_buf1_m1, 134.8 ps
  against 30 to 120), which stands in signoff/pending; the others pass, so
  `make signoff` ends with the own checks' failure after sign-off's PASS.
* Views: every view built by `make views` from r30's database; 68 of 68
  check items pass; the max and min RC of the SPEF files are unchecked,
  since the kit has one extraction corner.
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
| `make flow-eco` | the ECO stage, in the path to GDS: SRAM leads, hold, setup and slew repair on the routed database by threshold-voltage swaps of data cells and clock buffers, with no router (runs/r25_vt_swap_eco_on_r22.rst, runs/r30_full_run.rst) |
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
