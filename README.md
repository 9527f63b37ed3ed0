# Concretion-RUPA

Concretion-RUPA is the OFDMA resource-unit power analyzer of a Wi-Fi 7 analyzer
ASIC. It takes one 320 Msps capture on an AXI4-Stream input, detects 802.11ax and
802.11be trigger-based and MU bursts, decodes their SIG fields on the primary
20 MHz, transforms every data symbol with a memory-based radix-4 FFT of 4096
points, and sums tone power per station and time bin into a grid that is read out
on an AXI4-Stream output after each burst. It is one flat ASAP7 block, `rupa`, with
one clock of 1.2 GHz and ten SRAM macros.

![Overview of r29's routed database: the ten SRAM macros, the units' cells in colour and the notched northeast quarter, with wires and the M8/M9 supply grid hidden (scripts/layout_image.tcl, MODE=overview, WIDTH=900)](runs/images/r29_overview.png)

**Status: not signed off.** r29 ran `make signoff` and `make views` from an
empty build folder (runs/r29_full_run.rst): synthesis to GDS in 1.53 hours
on 12 threads, with no router marker, the ECO stage in the path to GDS, and
one whole sign-off run. Its verdict is SIGNOFF FAIL, on hold alone: 26
checks pass, among them setup (+40.9 ps at SS), electrical (no slew pin over
the limit), clocks, ir (0.85%), drc, lvs, rtl, equiv, gatesim, mutants and
power, and the slack group fails on two hold endpoints. Its misses, each
with its cause, stand in signoff/pending:

* hold at FF, -6.5 ps on two scan paths (QN to SI between neighbours of one
  chain in u_sig/u_demap), in both modes: after routing the capture
  register's leaf clock arrives 59.3 ps after the launch register's, more
  than the flow's 15 ps hold margin at global route allowed for, and the
  ECO stage, which only swaps threshold-voltage flavours, had nothing left
  to slow on the launch side (r28: -0.6 ps on one such path; r24 passed);
* the project's clock_skew: four SRAM leads outside 30 to 120 ps after
  routing (u_fft.u_buf1_m1 144.3 ps, u_fft.u_buf1_m0 122.4, u_ingress.u_history
  121.1, u_power.u_alloc 24.3); the tree aims each lead with placement
  parasitics, and the long wire from a macro's own clock buffer, placed at
  its tap, to its clock pin moves the lead once routed.

r28 (runs/r28_full_run.rst), the first routed run of r27's fixes, closed
r24's IR drop (VSS 3.45% to 0.83%) and its slew pins on constant nets; r29
closed the three classes that r28 left besides hold: slew on one net of 89
loads, two register clock pins on trunk nets, and the views' clock-to-output
differences at the ports.

## Targets and results

Each figure names the run that made it; runs/index.rst lists the runs and
runs/ holds a record of each, with its commit. r29 started at commit c7e3168
from an empty build folder; synthesis and floorplan ran there, and from
placement on every stage ran at commit a33a60c, whose flow, constraints and
sign-off configuration the later commits keep (they change documents, run
records, the pending list and the picture script's width).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the model | 12 of 12 bench runs pass (sign-off's bench, 15 of 15 items); gate-level simulation of both netlists 24 of 24 | r29 signoff |
| Throughput | 24,600/LANES + 1,000 cycles per 4096-point symbol, LANES 2 to 4 | LANES 2: 12,384 cycles (84 over the butterfly work; bound 1,050) | r29 signoff, r20 |
| Coverage | 90% of lines and branches | 98.5% of lines, 98.35% of branches | r29 signoff |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% of all, 85% of control; the five survivors are r20's (20, 28, 91, 98, 109), which change no port value | r29 signoff |
| Size | 100,000 cells (synthesis may hold 1.5 times) | 100,802 cells mapped at LANES 2 with synthesis across the kept hierarchy, 93,143 without buffers and ties (sign-off's size); r24's hierarchical synthesis without it mapped 109,229, 6,502 of them with constant outputs (r26); 110,893 cells routed, 6,995 of them hold buffers at the tree; 16,450 scan flip-flops in 16 chains of 1,028 and 1,029 | r29 |
| Network | one cycle each way, no exception; worst slack and longest routed net recorded | no exception in any mode; no network write among sign-off's worst setup paths; longest routed network net 171.8 um (u_fft/u_network/net15262, scripts/network_route.py); r14: -89.5 ps on 131 network writes | r29 signoff |
| Clock tree | SRAM leads from each macro's slacks, 30 to 120 ps (specification 9.1) | routed, with the final extraction, 24.3 to 144.3 ps: own clock_skew fails on u_fft.u_buf1_m1 (144.3), u_fft.u_buf1_m0 (122.4), u_ingress.u_history (121.1) and u_power.u_alloc (24.3); r28: two outside | r29 |
| Timing after the tree | setup at SS, hold at FF | setup +0.03 ps, hold +12.73 ps with a 15 ps margin, 6,995 hold buffers (r28: 2,476 at 10 ps) | r29 |
| Global route | no overflow, timing nearly met | no overflow (17.0% used), setup +27.1 ps, 178 hold buffers, 994,073 um | r29 |
| Detailed route | no router marker | no marker and no antenna fault after 7 passes, 37 min in the router, 42 min for the stage and 38.0 GB on 12 threads, 817,655 um of wire (r24: 1.65 h) | r29 |
| ECO | the last violations mended on the routed database | threshold-voltage swaps only, no router, 3.6 min: hold -18.34 to -6.53 ps on the flow's constraints (46 swaps), setup +40.9 ps unchanged, no slew violator | r29 |
| Signed-off timing | setup and hold at SS, TT, FF in func and shift | setup func SS +40.9 ps, TT +174.8, FF +220.1 ps; hold SS +25.4 ps, TT +10.6 ps, FF -6.5 ps on 2 endpoints (both modes); r28: hold -0.6 ps on one; r24: setup +22.1, hold +1.7 ps | r29 signoff |
| Clock at the ports | port registers near the mean arrival | sign-off's clocks group passes (10 of 10, port_skew 32.0 ps against 41.7); own clock_skew: s_axis +11.7 ps, m_axis +11.7 ps from the mean (bound 43.3 ps) | r29 signoff |
| Clock slew | 60 ps | clocks passes: worst register clock pin 22.2 ps at TT; r28: two pins at 123.2 and 67.2 ps on trunk nets | r29 signoff |
| Slew | 320 ps | electrical passes: no pin over at any corner, worst 289.7 ps at SS; r28: 16 pins at FF on one net of 89 loads; r24: 48 pins on constant nets | r29 signoff |
| Port budgets | s_axis 330 ps, m_axis 300 ps, others half a period | in the SDC from the mean clock arrival; sdc (20 of 20), constrained (19 of 19) and exceptions (3 of 3) pass | r29 signoff |
| Outline | L, bounding box about 1.1:1, NE quarter notched | fixed: 316.008 x 287.28 um (90,783 um2), notch 158.004 x 143.64 um, L 68,087 um2; routing obstruction along the notch's inner edges; floorplan check passes on the routed database | r29 |
| Utilization | 46% over the L | 45.9% routed | r29 |
| SLVT share | at most 32% of cells | 1.7% of 110,893 cells | r29 |
| Static IR drop | 3% per rail, fed at the M9 pins | ir passes: VDD 0.85% (5.9 mV), VSS 0.84% (5.9 mV), both at clock buffers near (48.9, 150 to 160 um); r24: VSS 3.45% at the notch's south edge, fixed by flow/rows.tcl (r27, r28) | r29 signoff |
| Power | recorded at TT on the workload | power passes (3 of 3): 92.6 mW at TT (clock network 20.8, macros 37.9 from the SRAM estimates, leakage 1.4); SRAM power is the kit's Liberty only, so an estimate | r29 signoff |
| DRC and LVS | no marker, LVS clean | drc passes (3 of 3, 0 violations on 186 of 928 windows); lvs passes (7 of 7) | r29 signoff |
| rtl | every register paired with the RTL | rtl's seven items pass; 68 of 16,744 registers' next states rest on 20,000 random cycles in 64 runs instead of a proof | r29 signoff |
| Hand-off views | checked against each other and sign-off | `make views` built every view from r29's database; its check passes 68 of 68 items (the Liberty's clock-to-output within 14.9 ps of the timing report at SS); the SPEF files' max and min RC are one extraction, so that item is unchecked | r29 views |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; failed: slack (hold at FF, 2 endpoints); r28: SIGNOFF FAIL (slack, clocks, ir's stale row; electrical open); r24: SIGNOFF FAIL | r29 signoff |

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
* Timing: setup passes sign-off in both modes and all three corners on
  r29 (+40.9 ps at SS), and hold at SS and TT; hold passed everywhere on
  r24. The ECO stage swaps threshold-voltage flavours on the routed
  database without the router (r25, r24, r28, r29).
* Slew, clock slew and static IR drop pass sign-off on r29: a fanout bound
  for the resizer (flow/fanout.tcl), registers moved off trunk clock nets
  (flow/cts_repair.tcl), synthesis across the kept hierarchy and the row
  under the notch cut at the inner corner (flow/rows.tcl).
* Network writes: no network write among sign-off's worst paths (r19, r22,
  r24, r28, r29).
* Routing: no router marker after 7 passes in 42 minutes on 12 threads
  (r28, r29); a full run from an empty build folder takes about 1.5 hours
  to GDS and 35 minutes of sign-off.
* Clock at the ports: sign-off's port_skew passes on r22, r24, r28 and r29,
  and the port registers lie within own clock_skew's bound (r29: s_axis and
  m_axis +11.7 ps from the mean, bound 43.3 ps).
* Hand-off views: 68 of 68 check items on r29, with the port buffers at
  their pins (flow/port_buffers.tcl).
* Scan chains grouped by clock tree with four inverters at each change of
  tree: 21 changes (r29).
* The project's own checks: four-state reset simulation (in CI), scan shift
  simulation of the final netlist, SLVT share, utilization over the L, clock
  arrival at ports and macros, floorplan and scan check, routed length of the
  network's nets. Each is seen to fail on a bad input.

Open:

* Hold at FF: -6.5 ps on two scan paths of u_sig/u_demap in both modes
  (r29; see Status). The fix that remains is a hold buffer placed after
  routing, which needs the router in the ECO stage, or a scan order that
  does not join flip-flops whose leaves lie under different branches.
* SRAM leads: four macros outside 30 to 120 ps after routing (own
  clock_skew, r29); the tree aims with placement parasitics, and each
  macro's own clock buffer sits at its tap rather than at the clock pin.
* The project's own clock_skew reads final.spef, in which the nets of the
  four-inverter scan delays carry names that the timer does not match
  (STA-1648 and STA-1650 warnings), so those data nets go unannotated in
  that check; the clock nets that it measures are not among them.
* The hold margin of 15 ps brought 6,995 hold buffers at the clock tree
  stage (r28: 2,476 at 10 ps) and did not keep r29's two scan paths.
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
  dropped. On r28 the stage's own after column read setup at -1,827 ps while
  the written database timed +31.2 ps; since r29 the column is timed on the
  extraction read afresh.

## Release 1.0

Release 1.0 is the commit that carries this section. Its figures are r29's:
`make signoff` and `make views` ran in r29's build folder with every stage
from placement on at commit a33a60c (synthesis and floorplan at c7e3168,
whose inputs to those stages are the same); this commit keeps that flow,
constraints, RTL and sign-off configuration, and adds records, documents,
the pending list and the picture.

* Contents: RTL, testbench and model; constraints by mode; the flow from
  synthesis to GDS with the ECO stage; the sign-off configuration and the
  project's own checks; the hand-off views' scripts (`make views`) and
  their check; specification, interface, design review and integration
  notes; run records r01 to r29.
* Sign-off verdict: SIGNOFF FAIL, not signed off. The slack group fails on
  hold at FF (-6.5 ps, two scan paths, both modes); the other 26 groups
  pass, among them setup, electrical, clocks, ir, drc, lvs and the
  function checks.
* Own checks: clock_skew fails on four SRAM leads (24.3 to 144.3 ps against
  30 to 120); the others pass.
* Views: every view built by `make views` from r29's database; 68 of 68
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
