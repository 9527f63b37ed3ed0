# Concretion-RUPA

Concretion-RUPA is the OFDMA resource-unit power analyzer of a Wi-Fi 7 analyzer
ASIC. It takes one 320 Msps capture on an AXI4-Stream input, detects 802.11ax and
802.11be trigger-based and MU bursts, decodes their SIG fields on the primary
20 MHz, transforms every data symbol with a memory-based radix-4 FFT of 4096
points, and sums tone power per station and time bin into a grid that is read out
on an AXI4-Stream output after each burst. It is one flat ASAP7 block, `rupa`, with
one clock of 1.2 GHz and ten SRAM macros.

![Routed layout of r08 with the M1 to M9 grid, written by scripts/layout_image.tcl](runs/images/r08_routed.png)

**Status: not signed off.** The RTL is frozen at commit 3a888dd. The flow
runs from synthesis to GDS with the project's own clock, scan, floorplan and
power-grid scripts. Run r08 (RTL of commit f54732b, before the last RTL
fixes) is routed with no router violation, streamed to GDS and passes LVS.
Its `signoff` checks were run in groups beside each other
(runs/r08_first_full_pass.rst): setup at SS misses by 69.5 ps on the network
write path, hold at FF by 9.2 ps, and clocks, electrical, gatesim and rtl fail too.
Every miss stands in signoff/pending.

## Targets and results

The figures come from the runs named in the last column; `runs/` holds the
table of runs and a record of each. A run's commit is given in its record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the model | 12 of 12 bench runs pass | signoff check, 3a888dd |
| Throughput | 24,600/LANES + 1,000 cycles per 4096-point symbol, LANES 2 to 4 | LANES 2: 12,384 cycles (84 over the butterfly work; bound 1,050) | bench workload, 3a888dd |
| Coverage | 90% of lines and branches | 98.5% lines, 98.3% branches | signoff check, 3a888dd |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 85% (17 of 20) | signoff check, 3a888dd |
| Size | 100,000 cells (synthesis may hold 1.5 times) | 105,204 cells mapped with the 10 macros | r13 |
| Placed timing | func at SS, 5% OCV, 25 ps: WNS no worse than -42 ps | flow's repair: +0.44 ps; project's own timing: -226.8 ps on one endpoint, the other four within 12 ps (see r12) | r12 |
| Clock tree | macros about 60 ps ahead of their registers | buffer macros 5 to 66 ps, history 72, allocation 41, grid banks 7 to 18 ps (gated tree's root) | r11 |
| Timing after the tree | setup at SS, hold at FF | global route: WNS -1.07 ps (r08), -3.96 ps (r10); hold +6.2 and +9.2 ps | r08, r10 |
| Congestion | no global-route overflow | 0 overflow, M2 27.4%, M3 32.3% | r10 |
| Detailed route and GDS | no DRC marker, LVS clean | router: 0 violations, 0 antenna violations; `signoff` lvs passes | r08 |
| Network | one cycle each way, no exception | no exception in any mode; after extraction the write into u_buf0_m0 is the worst path of the block, -69.5 ps at SS | r08 signoff |
| Signed-off timing | setup and hold at SS, TT, FF in func and shift | setup func SS -69.5 ps (212 endpoints), TT +74, FF +141; hold FF -9.2 ps (27 endpoints); shift setup +2.5 ns | r08 signoff |
| Clock at the ports | port registers near the mean arrival | port skew 96.2 ps at SS against 41.7 ps | r08 signoff |
| Port budgets | s_axis 330 ps, m_axis 300 ps, others half a period | in the SDC from the mean clock arrival; early sign-off passes | CI |
| Outline | L, bounding box about 1.1:1, NE quarter notched | fixed: 316.008 x 287.28 um (90,783 um2), notch 158.004 x 143.64 um, L 68,087 um2 | specification 12.1 |
| Utilization | 46% over the L | 45.4% after placement | r06 |
| SLVT share | at most 32% of cells | 64 of 109,470 cells after the placement repair | r12 |
| Static IR drop | 3% per rail, fed at the M9 pins | VDD 1.05%, VSS 1.11% (7.8 mV) at 90.3 mW on the workload at TT | r08 signoff |
| DRC | the kit's deck finds nothing | 0 violations over 258 rules; LVS clean (0 opens, 0 shorts) | r08 signoff |
| Sign-off | SIGNOFF PASS | on r08, in groups: size, structure, placement, crossings, grid, macros, routing, equiv, drc, lvs, power, ir, corners, parasitics, sdc, constrained and exceptions pass; slack, clocks, electrical, gatesim and rtl fail (signoff/pending) | r08 signoff |

## What is closed and what is open

Closed:

* Specification, interface, design review and integration notes (doc/), with
  the fixed outline.
* Bit-exact model and burst generator; 12 generated bench cases.
* RTL of every unit at full size with all ten macros; LANES 2. RTL freeze is
  declared at commit 3a888dd: later RTL changes need a reason from a
  report, a review or a failing test.
* Self-checking testbench, 12 runs, all pass; coverage and mutants pass in
  `signoff`, and CI runs both.
* Constraints by mode; flow from synthesis to GDS with the project's hooks:
  L floorplan, macros by query, pins by interface, M1 to M9 grid with M9 pins,
  scan swap and 16 chains stitched by placement, setup repair at placement,
  SRAM clocks through a buffer each on a tap chosen by arrival, port budgets
  from the tree's mean arrival, repair at both corners.
* The project's own checks: four-state reset simulation (in CI), scan shift
  simulation of a netlist, SLVT share, utilization over the L, clock arrival
  at ports and macros, floorplan and scan check. Each is seen to fail on a bad
  input under tests/cases/.
* `make signoff` and `make views` targets; neither has run end to end yet
  (r08's stages were run one by one, and no view has been written).

Open:

* A complete `signoff run` in one piece and its record in runs/signoff.csv.
  On r08 the checks ran in six groups beside each other, without --record
  (runs/r08_first_full_pass.rst lists every verdict). r08's netlist is of commit f54732b, before the last RTL fixes.
* gatesim fails on r08: on the synthesized netlist from a random start,
  s_axis_tready rises one cycle after reset, before the 256-cycle clear, in
  all 12 runs; the final netlist passes all 12. The rtl check finds 547
  registers (the power stage's carry-save rows among them) whose next states
  differ from the RTL, although all outputs prove equal. Neither cause is found
  yet (pending rows).
* The placed-timing target of the trial netlist is met by the flow's own
  repair at placement (r12: +0.44 ps), but the project's timing of the same
  database finds one path at -226.8 ps that the repair did not see; the cause
  is not found (runs/r11_r12_placement_repair.rst).
* The power stage's clock gate: its enable is the worst path after the tree
  (r10 -4 ps and r11 -23 ps at global route). Commit 3a888dd takes the enable's
  work term from one free-running register, but in r13 that register, clocked
  at the leaves (536 ps), still faces the gate's clock pin at 187 ps, and the
  path was -333 ps before repair and -57 ps after, as in r11. The cause is the
  depth of the gate's own subtree; cloning the gate or a shallower gated tree
  is the next step.
* The grid banks lead their registers by 7 to 18 ps only, since they hang on
  the root of the grid's gated tree.
* The network write path from the hub to the buffer macros closes only after
  repair; a register at the macro side would change the write schedule.
* Detailed routing took 2.6 hours on 8 threads and 37.5 GB in r08, so two
  runs cannot route at once on this machine.
* The IR drop, power, DRC and LVS figures are of r08's netlist; the frozen RTL has not been routed yet.
* u_sig still holds logic for skipped windows, which the specification no
  longer has; mutant 97 survives on it.
* Five mutants survive; each was shown to change no port value
  (runs/r04_mutant_survivors.rst, runs/r09_mutant_survivors.rst).
* The four-state simulation runs in Icarus on a copy of the RTL whose power
  stage arrays are declared packed, since Icarus cannot read them unpacked.
* The scan shift simulation simulates the cells on the scan path only (22,473
  of about 120,000), and has not yet run on a final netlist.

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command, which
judges every check listed in `signoff help checks`), OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make test` | the landing checks (`.ci/run` calls it): model self-test, vectors current, `signoff --only lock,design,bench,coverage,mutants`, zero-start and four-state simulations, and beside them the flow through placement without timing-driven iterations, then early sign-off and the floorplan and scan check on that database (about 25 minutes) |
| `make model` | the model's self-test |
| `make vectors` | regenerates tests/cases from the model |
| `make bench` | the testbench outside `signoff`, every run |
| `make flow-synth` ... `flow-gds` | flow stages (synth, floorplan, place, cts, grt, route, final, gds); each saves its database in build/rupa/ and is redone only when its inputs' content changes |
| `make signoff` | every stage to GDS, `signoff run signoff/rupa.toml` and the project's own checks (scripts/own_checks.sh) |
| `make views` | hand-off views in build/views: GDS, abstract LEF, Liberty at SS and FF (one session each), netlist, SPEF, SDC |
| `make check` | `signoff` on the function checks |
| `make early` | `signoff --early` on the placed database |

`build/` is created empty by a clean checkout; a developer may make it a link to
a cache folder.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | the top-level testbench, the four-state and scan-shift benches, and macro models for the project's own simulations |
| model/ | the bit-exact Python model and burst generator |
| tests/cases/ | generated bench vectors (written by `python3 -m model.cases`) and the bad inputs of the own checks |
| tests/unit/ | unit testbenches of the RTL |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | flow settings and hook scripts: floorplan, macros, pins, power grid, scan, placement repair, clock tree, views |
| scripts/ | the project's own checks, generators and the layout picture script |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table and run records |
