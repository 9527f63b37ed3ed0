# Concretion-RUPA

Concretion-RUPA is the OFDMA resource-unit power analyzer of a Wi-Fi 7 analyzer
ASIC. It takes one 320 Msps capture on an AXI4-Stream input, detects 802.11ax and
802.11be trigger-based and MU bursts, decodes their SIG fields on the primary
20 MHz, transforms every data symbol with a memory-based radix-4 FFT of 4096
points, and sums tone power per station and time bin into a grid that is read out
on an AXI4-Stream output after each burst. It is one flat ASAP7 block, `rupa`, with
one clock of 1.2 GHz and ten SRAM macros.

![Placed layout, units coloured (r05)](runs/images/placed.png)

**Status: not signed off.** The block is at the trial-netlist stage: the RTL,
model and testbench are complete at full size, and the flow runs through
placement and global route. Placed timing misses its target, and clock tree,
detailed routing, GDS and a complete `signoff` run are open. The figures below
are from commit fff63b6 unless the run column says otherwise.

## Targets and results

The figures below come from the runs named in the last column; `runs/` holds
the table of runs and a record of each.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact against the model | 12 of 12 bench runs pass | CI signoff, commit fff63b6 |
| Throughput | 24,600/LANES + 1,000 cycles per 4096-point symbol, LANES 2 to 4 | LANES 2: 12,384 cycles (84 over the butterfly work; bound 1,050) | bench workload, fff63b6 |
| Coverage | 90% of lines and branches | 98.5% lines, 98.4% branches | CI signoff, fff63b6 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 85% (17 of 20) | CI signoff, fff63b6 |
| Size | 100,000 cells (synthesis may hold 1.5 times) | 103,328 cells mapped incl. 10 macros, 14,728 flip-flops | CI synthesis, fff63b6 |
| Clock | 1.2 GHz, setup at SS with 5% OCV and 25 ps | placed WNS -136 ps, TNS -10.6 ns (ideal clocks, before timing repair); target for this stage -42 ps: missed | r06, fff63b6 |
| Hold | SS and FF, 8 ps | placed, FF: -12.6 ps (before hold repair) | r06, fff63b6 |
| Network | one cycle each way, no exception | no exception in any mode; write path -17 ps, read path +105 ps, placed | r06, fff63b6 |
| Port budgets | s_axis 330 ps, m_axis 300 ps, others half a period | in the SDC from the mean clock arrival; early sign-off sdc and constrained pass | CI early, fff63b6 |
| Outline | L, bounding box about 1.1:1, NE quarter notched | 316.008 x 287.28 um (1.10:1), notch 158.004 x 143.64 um | r05 |
| Utilization | 46% over the L | 45.4% (15,175 um2 of cells and 15,737 um2 of macros over 68,087 um2) | r06, fff63b6 |
| SLVT share | at most 32% of cells | 0 of 108,584 placed cells (no timing repair yet) | r06, fff63b6 |
| Routing layers | signals M1 to M7, power M8 and M9 | flow set to M2 to M7 for signals; global route with no overflow | r05 |
| Static IR drop | 3% per rail | not measured | open |
| Sign-off | SIGNOFF PASS | not run beyond lock, design, bench, coverage, mutants and early checks | open |


## What is closed and what is open

Closed:

* Specification, interface, design review and integration notes (doc/).
* Bit-exact model and generator of HE TB, HE MU, EHT TB and EHT MU bursts; 12 generated bench cases.
* Full-size RTL of every unit with all ten macros; LANES set to 2 from the first synthesis (r01).
* Self-checking testbench: all 12 runs pass on the RTL; coverage and mutants pass in `signoff`.
* Constraints by mode; flow through synthesis, floorplan (L outline), power grid, scan swap and stitching, placement and global route (r05: no overflow).
* Second review cases: burst end, per-burst settings, atomic table packets, first-word mark, one-cycle reset (doc/design_review.rst).

Open:

* Placed timing misses the trial netlist's target of -42 ps: -136 ps in r06. The handshake paths of the first placement are fixed; the remaining 255 endpoints are mostly the configuration unit's register writes, whose accept decision waits on the ingress's acquisition copy. The next RTL step registers that decision (runs/r06_registered_handshakes.rst).
* Clock tree, detailed routing, GDS, hand-off views and a complete `signoff` run have not been made. No figure of IR drop, SLVT share after repair, clock skew or power exists yet.
* The project's own scripts for the four-state reset simulation and the scan shift simulation are not written (signoff/pending).
* u_sig still holds logic for skipped windows, which the specification no longer has; mutant 97 survives on it. It serves no function and is to be removed.
* Five mutants survive; each was shown to change no port value in any run (runs/r04_mutant_survivors.rst).
* RTL freeze has not been declared, so the outline is not yet fixed.
* The landing checks take about 47 minutes on a clean checkout, 38 of them in the placement stage (19 in global placement); the aim is 20.
* Global route on the L outline warns that the pins on the polygon's edges lie outside the die (GRT-0036), although they sit on its boundary; the routes to them were not inspected yet.
* The Makefile has no target yet for the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) or for a complete `make signoff`.


## Building and testing

The project needs these installed tools: `signoff` (the sign-off command, which
judges every check listed in `signoff help checks`), OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make test` | the landing checks (`.ci/run` calls it): model self-test, vectors current, `signoff --only lock,design,bench,coverage,mutants`, zero-start simulation, the flow through placement, early sign-off on the placed database, floorplan and scan check |
| `make model` | the model's self-test |
| `make vectors` | regenerates tests/cases from the model |
| `make bench` | the testbench outside `signoff`, every run |
| `make flow-synth`, `flow-floorplan`, `flow-place`, `flow-cts`, `flow-grt` | flow stages; each saves its database in build/rupa/ and is redone only when its inputs' content changes |
| `make check` | `signoff` on the function checks |
| `make early` | `signoff --early` on the placed database |

`build/` is created empty by a clean checkout; a developer may make it a link to
a cache folder.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | the top-level testbench and macro models for the project's own simulations |
| model/ | the bit-exact Python model and burst generator |
| tests/cases/ | generated bench vectors (written by `python3 -m model.cases`) |
| tests/unit/ | unit testbenches of the RTL |
| constraints/ | SDC by mode (func, shift) and the flow's SDC |
| flow/ | flow settings and hook scripts: floorplan, macros, pins, power grid, scan, clock tree repair |
| scripts/ | the project's own checks and generators |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table and run records |
