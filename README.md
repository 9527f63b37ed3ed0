# Concretion-RUPA

Concretion-RUPA is the OFDMA resource-unit power analyzer of a Wi-Fi 7 analyzer
ASIC. It takes one 320 Msps capture on an AXI4-Stream input, detects 802.11ax and
802.11be trigger-based and MU bursts, decodes their SIG fields on the primary
20 MHz, transforms every data symbol with a memory-based radix-4 FFT of 4096
points, and sums tone power per station and time bin into a grid that is read out
on an AXI4-Stream output after each burst. It is one flat ASAP7 block, `rupa`, with
one clock of 1.2 GHz and ten SRAM macros.

![Overview of r19 after the clock tree: the ten SRAM macros, the units' cells in their own colours and the notched northeast quarter, with wires and the M8/M9 supply grid hidden (scripts/layout_image.tcl, MODE=overview)](runs/images/r19_overview.png)

**Status: not signed off.** The only whole sign-off run is r14's (RTL of
commit 3a888dd, SIGNOFF FAIL, runs/r14_first_full_signoff.rst). Its misses
led to an RTL change of the network's write path (commit 3d24df5), SRAM clock
leads taken from each macro's own slacks, port registers moved to leaves near
the mean arrival, a routing obstruction along the notch, global-route margins
measured against sign-off and an ECO stage that routes only changed nets.
Run r19 takes the new RTL through the flow from an empty build folder
(runs/r19_network_registers_full_run.rst). r19 reached global route with no overflow and setup at -67.25 ps on the enables of the SRAMs' own gate copies, a fault of its clock script that HEAD's script removes (+17.80 ps setup at global route on the same placement, not routed). r19's detailed route then ended with no marker, and sign-off's timing checks on its final database found setup at SS missing by 14.5 ps on two clock-gate enables only (r14: 89.5 ps on 131 network writes), every network write at +12.5 ps or better, hold at FF missing by 11.7 ps on 41 scan hops and 181 slew pins. No whole sign-off run was made on r19. Every miss stands in
signoff/pending.

## Targets and results

Each figure names the run that made it; runs/index.rst lists the runs and
runs/ holds a record of each, with its commit. r14's sign-off ran from commit
413283d on the layout of commit 3a888dd. r19's synthesis, floorplan and
placement ran with commit 23eef83, its clock tree with commit 56fc138 and its
global and detailed route with commit 3ac0d6b; the stages in between changed
only the clock script and the global-route margins. HEAD's clock script
(commit abd6116) is newer than r19's and was run to the clock tree only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the model | 12 of 12 bench runs pass, the reset run with 17 resets (commit 7fa4e46); gate-level simulation of both netlists passed 24 of 24 on r14's bench | r20, r14 signoff |
| Throughput | 24,600/LANES + 1,000 cycles per 4096-point symbol, LANES 2 to 4 | LANES 2: 12,384 cycles (84 over the butterfly work; bound 1,050) | r20 |
| Coverage | 90% of lines and branches | 98.5% lines, 98.35% branches | r20 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 85% (17 of 20); the five survivors change no port value | r20 |
| Size | 100,000 cells (synthesis may hold 1.5 times) | 109,239 cells mapped at LANES 2 with the network's write registers, 9% over the planned 100,000 and within the 150,000 that the check allows; 16,535 scan flip-flops | r19 synthesis |
| Network | one cycle each way, no exception; worst slack and longest routed net recorded | no exception in any mode; r19: every network write at +12.5 ps or better at SS after extraction (not among sign-off's five worst paths), longest routed network net 218.9 um (net22260, scripts/network_route.py); r14: worst slack -89.5 ps at SS (write into u_buf0_m1), longest net 198.5 um | r14 signoff |
| Clock tree | SRAM leads from each macro's slacks, 30 to 120 ps (specification 9.1) | r19: 19.2 to 131.1 ps at the tree, 36.7 to 208.3 ps routed (own clock_skew fails on three macros over 120 ps); HEAD's script: 18.6 to 137.0 ps, gate-copy enables no longer failing | r19 |
| Timing after the tree | setup at SS, hold at FF | r19: -45.75 ps (gate-copy enables), hold +7.0 ps; HEAD's script: -7.65 ps, hold +7.8 ps | r19 |
| Global route | no overflow, timing nearly met | r19: no overflow (18.8% used), setup -67.25 ps (TNS -0.211 ns, gate-copy enables), hold +10.0 ps at FF; HEAD's clock script on r19's placement: setup +17.80 ps, TNS 0, hold +9.5 ps, no overflow | r19 |
| Detailed route | no router marker | r19: no marker and no antenna fault after 8 passes, 2.43 h and 37.3 GB on 8 threads, 900,521 um of wire; r14: one M2 spacing marker at the notch edge, 2.25 h and 37.9 GB | r19, r14 |
| Signed-off timing | setup and hold at SS, TT, FF in func and shift | r19 (sign-off's timing checks): setup func SS -14.5 ps (2 endpoints, gate-copy enables), TT and FF pass; hold FF -11.7 ps (41), SS -8.9 ps (1), TT -11.3 ps (3), scan hops; r14: setup SS -89.5 ps (131), hold FF -7.8 ps (32) | r19, r14 signoff |
| Clock at the ports | port registers near the mean arrival | r14: port skew 82.5 ps at SS against 41.7 ps (reset_ingress); r19's tree: 15 of 142 port registers moved, s_axis entry registers +67 to +5 ps, eight power-stage registers 22 to 37 ps early; r19 routed, own clock_skew: s_axis -18.0 ps, m_axis -9.2 ps from the mean (bound 43.3 ps) | r14 signoff, r19 |
| Slew | 320 ps | r19: 181 pins over at SS, worst 476 ps, inside the butterfly's twiddle tables; r14: 34 pins, worst 402 ps, at the buffer macros' write pins | r19, r14 signoff |
| Port budgets | s_axis 330 ps, m_axis 300 ps, others half a period | in the SDC from the mean clock arrival; sdc and constrained pass | r14 signoff |
| Outline | L, bounding box about 1.1:1, NE quarter notched | fixed: 316.008 x 287.28 um (90,783 um2), notch 158.004 x 143.64 um, L 68,087 um2; routing obstruction along the notch's inner edges | r19 floorplan check |
| Utilization | 46% over the L | 46.5% placed, 48.1% routed | r19 |
| SLVT share | at most 32% of cells | 1.3% of 125,147 cells | r19 |
| Static IR drop | 3% per rail, fed at the M9 pins | r14: VDD 1.03%, VSS 1.01% (7.2 mV) at 90.4 mW on the workload at TT | r14 signoff |
| DRC and LVS | no marker, LVS clean | r14: drc passes (258 rules, on 186 of 928 windows), lvs passes | r14 signoff |
| Sign-off | SIGNOFF PASS | r14: SIGNOFF FAIL (23 checks pass; routing, rtl, slack, clocks and electrical fail); r19: no whole run | r14 signoff |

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
  M1 to M9 grid with M9 pins, scan swap and 16 chains stitched by placement,
  placement repair after legalization, SRAM clocks with leads from their own
  slacks, gated branches balanced to the mean, port registers moved to leaves
  near the mean, global-route repair with a slow-corner wire correction and
  margins from r14's correlation (runs/r18_grt_signoff_correlation.rst), final
  views written by the project's script.
* The ECO stage routes only the nets that repair changed (runs/r21_eco_incremental_route.rst):
  on a routed test bed it rerouted 1,558 nets in 14 minutes with no violation.
* Hand-off views (`make views`) and their check, run on r14.
* The project's own checks: four-state reset simulation (in CI), scan shift
  simulation of the final netlist, SLVT share, utilization over the L, clock
  arrival at ports and macros, floorplan and scan check, routed length of the
  network's nets. Each is seen to fail on a bad input.

Open:

* Timing on r19 after extraction: setup at SS misses by 14.5 ps on two clock
  gate enables (the gate-copy fault that HEAD's clock script removes), hold by
  11.7 ps at FF on 41 scan hops, and 181 pins break the slew limit inside the
  butterfly's twiddle tables. The ECO stage, meant for the hold and slew
  misses, has not run on the block. sign-off's clocks, routing and every other
  check have not run on r19.
* rtl: the synthesis hook of commit 97d4859 is in r19's netlist, but the rtl
  check has not run on it. A run on the trial's global-route netlist was
  stopped, since it needed memory beside r19's detailed route.
* The ECO stage has not run on the block. On the test bed its router used the
  memory of a full route, so on the block it may need the 35 to 38 GB of one,
  and the final stage still reads the routed database.
* SRAM leads: on r19's routed database three macros lead by 140 to 208 ps,
  over the 120 ps bound (own clock_skew fails), since the rule aims from the
  tree's estimate and the leads grew by up to 80 ps after it.
* `make signoff` has not run end to end from a clean checkout of one commit.
  A full run takes about five hours on 8 threads, of which detailed routing is
  about 2.3, and a whole sign-off run another hour.
* The hand-off views and doc/integration.rst, section 12, are r14's.
* The size is 109,239 cells against the planned 100,000 (r19 synthesis).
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
| `make flow-synth` ... `flow-gds` | flow stages (synth, floorplan, place, cts, grt, route, final, gds); each saves its database in build/rupa/ and is redone only when its inputs' content changes |
| `make flow-eco` | the ECO stage on trial: repair on the routed database, then routing of the changed nets |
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
