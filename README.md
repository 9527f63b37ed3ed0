# Concretion-RUPA

Concretion-RUPA is the OFDMA resource-unit power analyzer of a Wi-Fi 7 analyzer
ASIC. It takes one 320 Msps capture on an AXI4-Stream input, detects 802.11ax and
802.11be trigger-based and MU bursts, decodes their SIG fields on the primary
20 MHz, transforms every data symbol with a memory-based radix-4 FFT of 4096
points, and sums tone power per station and time bin into a grid that is read out
on an AXI4-Stream output after each burst. It is one flat ASAP7 block, `rupa`, with
one clock of 1.2 GHz and ten SRAM macros.

![Overview of r22's routed database: the ten SRAM macros, the units' cells in colour and the notched northeast quarter, with wires and the M8/M9 supply grid hidden (scripts/layout_image.tcl, MODE=overview)](runs/images/r22_overview.png)

**Status: not signed off.** r22 ran `make signoff` from an empty build
folder (runs/r22_clean_run.rst): synthesis to GDS with no router marker,
then one whole sign-off run, which had not ended when this README was written: 22 checks pass (among them drc, lvs, ir, power, mutants, gatesim, equiv), clocks and routing fail, and slack, electrical and rtl were still running (their timing reports were read). Its misses, each with its cause,
stand in signoff/pending:

* setup at SS by 4.4 ps on five endpoints, u_grid's update_ready into
  u_power's entry registers;
* hold by 10.0 ps at FF, 4.1 ps at TT and 1.5 ps at SS, on direct
  register-to-register paths (u_sig's estimate ring, u_ingress's NCO
  pipeline), where global route had left 9.5 ps;
* slew at SS on 92 pins (worst 455 ps), on the butterfly's twiddle-table net of
  86 loads and a power squarer's compressor net, and the clock slew at
  one power-stage register (85.1 ps at TT against 60);
* two pending rows that no longer fail and must go (clocks' port_skew and routing's M2 spacing at the notch), which sign-off counts as fails;
* the project's clock_skew: three SRAMs lead their registers by 120.7 to
  146.7 ps against 30 to 120.

The ECO stage that was to mend the last hold and slew misses works on the
routed block up to its router, whose first pass needs the memory of a full
route (runs/r23_eco_on_r19.rst), so it is not in the path to GDS.

## Targets and results

Each figure names the run that made it; runs/index.rst lists the runs and
runs/ holds a record of each, with its commit. r22 ran from an empty build
folder; its stages ran with the flow of commit 5445e53 (through detailed
route the stage inputs equal those of commits a6ef3aa to 5445e53, and the
run record says which commit each stage started from). Its sign-off ran
`signoff run signoff/rupa.toml --record -j 7` at commit 5445e53 on r22's
database. The scan-chain change of commit d222c3d is newer than r22.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the model | 12 of 12 bench runs pass (sign-off's bench, 15 of 15 items); gate-level simulation of both netlists 24 of 24 | r22 signoff |
| Throughput | 24,600/LANES + 1,000 cycles per 4096-point symbol, LANES 2 to 4 | LANES 2: 12,384 cycles (84 over the butterfly work; bound 1,050) | r20 |
| Coverage | 90% of lines and branches | sign-off's coverage passes (3 of 3); r20: 98.5% lines, 98.35% branches | r22 signoff, r20 |
| Mutants | 85% of 30, 70% of 20 in control | mutants passes (2 of 2); the five survivors are r20's (20, 28, 91, 98, 109), which change no port value | r22 signoff |
| Size | 100,000 cells (synthesis may hold 1.5 times) | 109,239 cells mapped at LANES 2, 9% over the planned 100,000 and within the 150,000 that the check allows; 125,193 cells routed; 16,535 scan flip-flops in 16 chains of 1,033 and 1,034 | r22 |
| Network | one cycle each way, no exception; worst slack and longest routed net recorded | no exception in any mode; no network write among sign-off's five worst setup paths at SS (worst path -4.4 ps, grid to power stage); longest routed network net 217.1 um (net22260, scripts/network_route.py); r14: -89.5 ps on 131 network writes | r22 signoff |
| Clock tree | SRAM leads from each macro's slacks, 30 to 120 ps (specification 9.1) | at the tree 18.6 to 137.0 ps; routed, with the final extraction, 32.1 to 146.7 ps: own clock_skew fails on u_fft.u_buf1_m1 (120.7), u_grid.u_bank0 (146.7) and u_grid.u_bank1 (134.2); r19 routed: up to 184.9 ps | r22 |
| Timing after the tree | setup at SS, hold at FF | setup -7.65 ps (TNS -14.4 ps), hold +7.80 ps | r22 |
| Global route | no overflow, timing nearly met | no overflow (18.8% used), setup +16.34 ps, hold +9.48 ps after 606 hold buffers, 1,088,586 um | r22 |
| Detailed route | no router marker | no marker and no antenna fault after 5 passes, 2.21 h and 39.1 GB on 8 threads, 900,146 um of wire | r22 |
| Signed-off timing | setup and hold at SS, TT, FF in func and shift | setup func SS -4.4 ps (5 endpoints: u_grid/update_ready into u_power/u_entries), TT +146.5, FF +182.8 ps, shift passes; hold FF -10.0 ps, TT -4.1 ps, SS -1.5 ps in both modes, on direct register-to-register paths; r19: setup -14.5 ps, hold -11.7 ps; r14: setup -89.5 ps (131), hold -7.8 ps | r22 signoff |
| Clock at the ports | port registers near the mean arrival | sign-off's port_skew passes; own clock_skew: s_axis -18.1 ps, m_axis -18.1 ps from the mean (bound 43.3 ps); r14: 82.5 ps against 41.7 ps | r22 signoff |
| Clock slew | 60 ps | one register's clock pin at 85.1 ps at TT (u_power/partial_rows[108]) | r22 signoff |
| Slew | 320 ps | 92 pins over at SS (worst 455 ps on a power squarer's compressor net driven by a MAJx2), 3 at TT and FF, and the twiddle table's 86-load net; r19: 181 pins, worst 476 ps, behind one tie cell | r22 signoff |
| Port budgets | s_axis 330 ps, m_axis 300 ps, others half a period | in the SDC from the mean clock arrival; sdc and constrained pass | r22 signoff |
| Outline | L, bounding box about 1.1:1, NE quarter notched | fixed: 316.008 x 287.28 um (90,783 um2), notch 158.004 x 143.64 um, L 68,087 um2; routing obstruction along the notch's inner edges; floorplan check passes on the routed database | r22 |
| Utilization | 46% over the L | 48.1% routed | r22 |
| SLVT share | at most 32% of cells | 1.3% of 125,193 cells | r22 |
| Static IR drop | 3% per rail, fed at the M9 pins | ir passes (2 of 2; static, fed at the 15 M9 pin shapes of each rail); r14: VDD 1.03%, VSS 1.01% | r22 signoff |
| Power | recorded at TT on the workload | power passes (3 of 3); SRAM power is the kit's Liberty only, so an estimate; r14: 90.4 mW | r22 signoff |
| DRC and LVS | no marker, LVS clean | drc passes (3 of 3, on 186 of 928 windows); lvs passes (7 of 7) | r22 signoff |
| rtl | every register paired with the RTL | not finished in r22's run when this was written; r14: 661 of 15,272 registers unpaired or differing | r22 signoff |
| Sign-off | SIGNOFF PASS | r22: not finished when this was written; clocks and routing fail; r14: SIGNOFF FAIL | r22 signoff |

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
  On the block its repair works (r23: 49 hold buffers for 525 endpoints under
  its 10 ps margin, 1,055 changed nets guided), but its route does not fit
  (see Open), so it is not in the path to GDS.
* Scan chains are grouped by clock tree within each strip, with four
  inverters at each change of tree: 29 changes in the landing placement,
  against 1,790 on r22's placement (commit d222c3d; not yet through a
  routed run).
* Tie cells are split again after global placement, so that no tie drives
  more than one input (commit d38839d, in r22): r19's 145-load tie net and
  its 476 ps slew are gone.
* Network writes: the write registers of commit 3d24df5 took the network
  out of sign-off's worst paths (r19, r22), and the longest routed network
  net is 217.1 um (r22).
* Clock at the ports: sign-off's port_skew passes on r22, and the port
  registers lie within 18.1 ps of the mean arrival.
* Routing: the notch obstruction left the router with no marker after 5
  passes (r22) and 8 passes (r19).
* Hand-off views (`make views`) and their check, run on r14.
* The project's own checks: four-state reset simulation (in CI), scan shift
  simulation of the final netlist, SLVT share, utilization over the L, clock
  arrival at ports and macros, floorplan and scan check, routed length of the
  network's nets. Each is seen to fail on a bad input.

Open:

* Timing on r22 after extraction: setup at SS by 4.4 ps on the grid to
  power-stage handshake; hold by 10.0 ps at FF on direct register-to-register
  paths, which global route had left at +9.5 ps, so that the estimate misses
  hold by about 20 ps there; slew at SS on two nets, which global route's repair,
  with its 20% margin, saw under the limit; one register's
  clock slew. The ECO stage would mend these on the routed database, but its
  router does not fit beside anything else (r23), and hold must therefore be
  met before detailed routing.
* sign-off's rtl, slack and electrical checks of r22 had not printed their verdicts when this was written, so rtl is not judged on a netlist with the synthesis hook of commit 97d4859, and r22 has no SIGNOFF line.
* signoff/pending still held rows for port_skew and the notch marker when r22's sign-off ran, and sign-off fails a row under which nothing fails; both rows are now removed.
* SRAM leads: the tree aims with placement parasitics, and three macros lead
  by 120.7 to 146.7 ps after extraction (own clock_skew fails). The ECO
  stage's lead correction applies only where a macro's clock driver stands
  within 20 um, which no macro of r19 met.
* The scan-chain change of commit d222c3d (chains grouped by clock tree, four
  inverters at each change) has passed the landing placement, the floorplan
  and scan check and a scan-shift simulation of that placement, but no routed
  run yet. On r22 the worst hold misses are functional paths, not scan hops.
* `make signoff` of one commit end to end: r22's stages ran from three
  commits whose stage inputs agree (its record), and its synthesis stamp was
  taken with an earlier flow/flow.mk, so a later commit synthesises again. A
  full run takes about 4.7 hours on 8 threads (detailed route 2.2), and
  sign-off another hour.
* The hand-off views and doc/integration.rst, section 12, are r14's.
* The size is 109,239 cells against the planned 100,000 (r22 synthesis).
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
| `make flow-eco` | the ECO stage, not in the path to GDS: repair on the routed database, then routing of the changed nets (runs/r23_eco_on_r19.rst) |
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
