# Concretion-RUPA

Concretion-RUPA is the OFDMA resource-unit power analyzer of a Wi-Fi 7 analyzer
ASIC. It takes one 320 Msps capture on an AXI4-Stream input, detects 802.11ax and
802.11be trigger-based and MU bursts, decodes their SIG fields on the primary
20 MHz, transforms every data symbol with a memory-based radix-4 FFT of 4096
points, and sums tone power per station and time bin into a grid that is read out
on an AXI4-Stream output after each burst. It is one flat ASAP7 block, `rupa`, with
one clock of 1.2 GHz and ten SRAM macros.

![Routed layout of r14 with the M1 to M9 grid, written by scripts/layout_image.tcl](runs/images/r14_routed.png)

**Status: not signed off.** The RTL is frozen at commit 3a888dd. Run r14 is
that RTL taken through the whole flow: placement and clock tree of r13,
global and detailed route, final views and GDS. One complete
`signoff run signoff/rupa.toml --record` was made on it (runs/signoff.csv,
runs/r14_first_full_signoff.rst) and ended SIGNOFF FAIL: setup at SS misses
by 89.5 ps on the network write path, hold at FF by 7.8 ps, and clocks,
electrical, routing and rtl fail too. Every miss stands in signoff/pending.
Later commits change the clock tree (r15, r17) and synthesis (register
names for the rtl check); no routed run has them yet.

## Targets and results

The figures come from the runs named in the last column; `runs/` holds the
table of runs and a record of each. A run's commit is given in its record.
r14's sign-off ran from commit 413283d on the layout of r13's flow (commit
3a888dd), with the final views of commit 12c549e.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the model | 12 of 12 bench runs pass; gate-level simulation of the synthesized and the final netlist passes 24 of 24 | r14 signoff |
| Throughput | 24,600/LANES + 1,000 cycles per 4096-point symbol, LANES 2 to 4 | LANES 2: 12,384 cycles (84 over the butterfly work; bound 1,050) | r14 signoff |
| Coverage | 90% of lines and branches | 98.5% lines, 98.3% branches | r14 signoff |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 85% (17 of 20) | r14 signoff |
| Size | 100,000 cells (synthesis may hold 1.5 times) | 105,194 cells mapped, 15,525 registers | r14 signoff |
| Placed timing | func at SS, 5% OCV, 25 ps: WNS no worse than -42 ps | flow's repair: +0.44 ps; project's own timing: -226.8 ps on one endpoint, the other four within 12 ps (see r12) | r12 |
| Clock tree | macros about 60 ps ahead of their registers | every SRAM 31.6 to 92.7 ps ahead after the gate copies (r17); r14, before them: buffer macros 28 to 72, grid banks 17 to 29 | r17, r14 |
| Timing after the tree | setup at SS, hold at FF | global route: -12.7 ps (r14, gate enable), -2.0 ps (r15), -1.6 ps (r17); hold at FF +9.7 to +9.8 ps | r14, r15, r17 |
| Congestion | no global-route overflow | 0 overflow, M2 27.8%, M3 33.4% | r14 |
| Detailed route and GDS | no DRC marker, LVS clean | router: 1 M2 spacing marker left at the L notch's edge; `signoff` drc passes (258 rules, 0 markers judged, on 186 of 928 windows), lvs passes (0 opens, 0 shorts) | r14 signoff |
| Network | one cycle each way, no exception; worst slack and longest routed net recorded | no exception in any mode; worst slack -89.5 ps at SS (write into u_buf0_m1, `signoff`); longest routed network net 198.5 um (u_fft/write_data[399], scripts/network_route.py) | r14 |
| Signed-off timing | setup and hold at SS, TT, FF in func and shift | setup func SS -89.5 ps (131 endpoints, 2.41 ns); hold FF -7.8 ps (32 endpoints), SS -7.8 ps (1), TT -2.4 ps (2) | r14 signoff |
| Clock at the ports | port registers near the mean arrival | port skew 82.5 ps at SS against 41.7 ps (reset_ingress, 1 of 142) | r14 signoff |
| Slew | 320 ps | 34 pins over at SS, worst 402 ps, at repair buffers before the buffer macros' write pins | r14 signoff |
| Port budgets | s_axis 330 ps, m_axis 300 ps, others half a period | in the SDC from the mean clock arrival; sdc and constrained pass | r14 signoff |
| Outline | L, bounding box about 1.1:1, NE quarter notched | fixed: 316.008 x 287.28 um (90,783 um2), notch 158.004 x 143.64 um, L 68,087 um2 | specification 12.1 |
| Utilization | 46% over the L | 47.2% routed | r14 |
| SLVT share | at most 32% of cells | 1.1% of 119,431 cells | r14 |
| Static IR drop | 3% per rail, fed at the M9 pins | VDD 1.03%, VSS 1.01% (7.2 mV) at 90.4 mW on the workload at TT | r14 signoff |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; routing (one router marker), rtl, slack, clocks and electrical fail. Each miss stands in signoff/pending; the routing row was added after the run, which therefore ended FAIL and not OPEN | r14 signoff |

## What is closed and what is open

Closed:

* Specification, interface, design review and integration notes (doc/), with
  the fixed outline.
* Bit-exact model and burst generator; 12 generated bench cases.
* RTL of every unit at full size with all ten macros; LANES 2. RTL freeze is
  declared at commit 3a888dd: later RTL changes need a reason from a
  report, a review or a failing test.
* Self-checking testbench, 12 runs, all pass; coverage and mutants pass in
  `signoff`, and CI runs both. The bench counts the first clock edge as reset
  (commit 9ad21b2): it had judged the port registers' power-up state before
  any edge sampled rst_n, which failed the gate-level simulation from about
  one random start in eight.
* Constraints by mode; flow from synthesis to GDS with the project's hooks:
  L floorplan, macros by query, pins by interface, M1 to M9 grid with M9 pins,
  scan swap and 16 chains stitched by placement, setup repair at placement,
  SRAM clocks through a buffer each on a tap chosen by arrival (behind a clock
  gate, through a gate copy of their own), the power stage's clock gate in four
  copies, port budgets from the tree's mean arrival, repair at both corners,
  final views written by the project's script.
* One complete sign-off run, recorded (r14).
* The project's own checks: four-state reset simulation (in CI), scan shift
  simulation of the final netlist (16 chains of 967 to 968 flip-flops pass on
  r14), SLVT share, utilization over the L, clock arrival at ports and macros,
  floorplan and scan check, routed length of the network's nets. Each is seen
  to fail on a bad input. On r14 all pass but clock_skew.

Open:

* Timing: setup at SS (-89.5 ps, network writes into the buffer macros), hold
  (-7.8 ps, 32 endpoints at FF), slew (34 pins) and port skew (82.5 ps at
  reset_ingress) on r14. r14 predates the gate copies of r15 and r17, which
  took global-route setup from -12.7 to -2.0 and -1.6 ps.
* The ECO stage (repair on the routed database with extracted parasitics) is on
  trial. On r14's routed database its extraction came within 2 ps of
  sign-off's figures (-91.4 ps setup by its own timer, -7.8 ps hold), and its repair
  reached +0.5 ps setup and 10 ps of hold margin in the tool's view, but its
  detailed route behaved as a full route and counted 1.4 million violations
  at 30% of its first iteration, so it was stopped (runs/r16_eco_trial.rst).
  The final stage does not use it yet.
* rtl fails on r14 (661 of 15,272 registers): synthesis widened register
  arrays and renamed word selects. Commit 97d4859 maps the arrays before synthesis; on a trial
  floorplan database the failing registers fell from 661 to 0 with two merged
  butterfly registers listed under [[retimed]]. No routed netlist has it yet.
* The router left one M2 spacing marker between a net and the L notch's
  outline obstruction (r14), which the routing check counts.
* clock_skew (own check) fails on r14: an s_axis register 66 ps from the mean,
  and u_buf0_m1 and the grid banks lead their registers by 17 to 29 ps. The
  gate copies of commit 3fa735e fix the banks at the tree (r17), not yet routed.
* The placed-timing target of the trial netlist is met by the flow's own
  repair at placement (r12: +0.44 ps), but the project's timing of the same
  database finds one path at -226.8 ps that the repair did not see; the cause
  is not found (runs/r11_r12_placement_repair.rst).
* `make signoff` has not run end to end from a clean checkout; r14's stages
  ran one by one in a worktree. `make views` ran on r14's final database and
  sign-off's parasitics, with `-o` on its GDS so that r14's stages were not
  rebuilt, and its check of the views passed. The hand-off figures are in
  doc/integration.rst, section 12. The Liberty output tables come within
  14 ps of the routed timing on the stream ports and 29 ps on scan_out, and
  they carry the late clock-to-output only.
* Detailed routing took 2.25 hours on 8 threads and 37.9 GB in r14, so two
  runs cannot route at once on this machine, and the ECO stage's router was
  stopped by the memory limit when it ran beside the sign-off run.
* u_sig still holds logic for skipped windows, which the specification no
  longer has; mutant 97 survives on it.
* Five mutants survive; each was shown to change no port value
  (runs/r04_mutant_survivors.rst, runs/r09_mutant_survivors.rst).
* The four-state simulation runs in Icarus on a copy of the RTL whose power
  stage arrays are declared packed, since Icarus cannot read them unpacked.
* The scan shift simulation simulates the cells on the scan path only.
* From a random start the RTL's own assertions in u_grid, u_fft and u_power
  can fire at the first two edges, since their disable is the unit reset
  register, which holds its power-up value until then. sign-off's gate-level
  runs carry no assertions, so this shows only in an RTL simulation from a
  random start.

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
| `make flow-eco` | the ECO stage on trial: repair on the routed database, then routing again |
| `make signoff` | every stage to GDS, `signoff run signoff/rupa.toml` and the project's own checks (scripts/own_checks.sh) |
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
| flow/ | flow settings and hook scripts: floorplan, macros, pins, power grid, scan, placement repair, clock tree, views |
| scripts/ | the project's own checks, generators and the layout picture script |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table and run records |
