# ==============================================================================
# check_physical.py    SLVT share, utilization over the L, clock skew
# ==============================================================================
# Run in OpenROAD's Python:
#   openroad -python -exit scripts/check_physical.py build/rupa/final.odb [--only clock_skew]

import argparse
import glob
import os
import re
import statistics
import sys
import tomllib
from pathlib import Path

from openroad import Design, Tech, Timing

from check_floorplan import UTILIZATION_RANGE, is_logic, macro_path, outline, placed_area

ROOT = Path(__file__).resolve().parents[1]
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
KEYS = ("slvt_share", "utilization_over_l", "clock_skew")

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
SLVT_CAP = 0.32

# Each macro's lead over its registers is set at the clock tree from its own
# read and write slacks (specification, section 9.1), within 30 and 120 ps.
# Below 30 ps the lead no longer covers most of the macros' 50 ps input hold.
# Above 120 ps a macro would hang on the tree's trunk, where its load and wire
# move the arrival of thousands of registers.
MACRO_LEAD_PS = (30.0, 120.0)

# Port delays count from the mean clock arrival at the registers, so a port
# register clocked d away from that mean hands d of its interface's inside
# budget across the port. A port path as planned is a clock-to-output with
# derates (100 ps), one gate (35 ps) and up to 160 um of buffered wire (300 ps).
# The bound is what the tightest stream output leaves after that path.
PORT_PATH_PS = 435.0
STREAMS = ("s_axis", "m_axis")

# A net that still reaches this many clock pins means the tree is not built
UNBUFFERED_CLOCK_PINS = 100


def section(title):
    print()
    print(title)
    print("-" * len(title))


# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------
# Physical-only cells are left out (check_floorplan.py). Tie cells, clock
# buffers and hold buffers count.
def slvt_share(block):
    section("SLVT share")
    thresholds = {"LVT": 0, "RVT": 0, "SLVT": 0, "other": 0}
    physical = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if not is_logic(master):
            physical += 1
            continue
        found = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
        thresholds[{"L": "LVT", "R": "RVT", "SL": "SLVT"}[found.group(1)] if found else "other"] += 1

    cells = sum(thresholds.values())
    print(f"{'Threshold':<12}{'Cells':>10}{'Share':>10}")
    for name, count in thresholds.items():
        print(f"{name:<12}{count:>10,}{count / max(cells, 1):>10.1%}")
    print(f"{'counted':<12}{cells:>10,}")
    print(f"{'not counted':<12}{physical:>10,}   fillers, decaps and taps")

    if not cells:
        return ["no standard cells"], "not measured"
    share = thresholds["SLVT"] / cells
    problems = []
    if share > SLVT_CAP:
        problems.append(f"{share:.1%} of cells are SLVT, above the cap of {SLVT_CAP:.0%}")
    return problems, f"{share:.1%} of {cells:,} cells (cap {SLVT_CAP:.0%})"


# ------------------------------------------------------------------------------
# Utilization over the L
# ------------------------------------------------------------------------------
def utilization_over_l(block):
    section("Utilization over the L")
    width, height, notch, l_area = outline(block)
    areas = placed_area(block)
    counted = areas["logic"] + areas["macro"]
    utilization = counted / l_area
    print(f"{'Item':<36}{'um2':>12}")
    print(f"{'bounding box':<36}{width * height:>12,.0f}")
    print(f"{'L':<36}{l_area:>12,.0f}")
    print(f"{'logic cells':<36}{areas['logic']:>12,.0f}")
    print(f"{'macros':<36}{areas['macro']:>12,.0f}")
    print(f"{'fillers, decaps, taps (not counted)':<36}{areas['physical']:>12,.0f}")
    print(f"utilization {utilization:.1%} over the L, {counted / (width * height):.1%} over the bounding box")

    low, high = UTILIZATION_RANGE
    problems = []
    if notch is None:
        problems.append("the outline is no L (die polygon or notch blockage)")
    elif not low <= utilization <= high:
        problems.append(f"{utilization:.1%} over the L, outside {low:.0%} to {high:.0%}")
    return problems, f"{utilization:.1%} over the L (range {low:.0%} to {high:.0%})"


# ------------------------------------------------------------------------------
# Clock skew
# ------------------------------------------------------------------------------
def is_flop(master):
    return master.isCore() and master.isSequential() and not master.getName().startswith("ICG")


def is_clock(iterm):
    # The kit macros' LEFs give clk as a plain signal pin
    return iterm.isClocked() or iterm.getMTerm().getName() == "clk"


def registers_behind(nets, upstream):
    """Ids of the flip-flops that drive NETS (upstream) or that NETS reach, through logic alone"""
    found, seen, frontier = set(), set(), list(nets)
    while frontier:
        net = frontier.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not (iterm.isOutputSignal() if upstream else iterm.isInputSignal()):
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if is_flop(master):
                found.add(inst.getId())
            elif master.isCore() and not master.isSequential():
                frontier += [
                    term.getNet() for term in inst.getITerms()
                    if (term.isInputSignal() if upstream else term.isOutputSignal())
                ]
    return found


def clock_skew(design, block, limits):
    section("Clock skew at the slow corner")

    largest = max((sum(1 for iterm in net.getITerms() if is_clock(iterm)), net.getName())
                  for net in block.getNets())
    if largest[0] > UNBUFFERED_CLOCK_PINS:
        print(f"net {largest[1]} reaches {largest[0]:,} clock pins")
        return ["no clock tree: the check needs a database after clock tree synthesis"], "not measured"

    # Clock, port driver and parasitics
    functional = next(clock for clock in limits["timing"]["clock"] if "func" in clock["modes"])
    period = functional["period_ns"] * 1000
    setup_uncertainty = functional["uncertainty_ns"][1] * 1000
    driver = next(port["driver"] for port in limits["timing"]["port"]
                  if port["name"] == "*" and "func" in port["modes"])
    design.evalTclString(f"create_clock -name clk -period {period} [get_ports clk]")
    design.evalTclString("set_propagated_clock [all_clocks]")
    design.evalTclString(f"set_driving_cell -lib_cell {driver} [get_ports clk]")
    if block.findBTerm("scan_en") is not None:
        design.evalTclString("set_case_analysis 0 [get_ports scan_en]")

    # The flow estimates clock wires on M5 from the tree onwards
    os.environ.setdefault("PLATFORM_DIR", str(KIT))
    design.evalTclString(f"source {ROOT / 'flow' / 'layer_rc.tcl'}")
    design.evalTclString("set_wire_rc -clock -layer M5")
    if options.spef:
        # A routed database is judged on its extraction
        design.evalTclString(f"read_spef {options.spef}")
        parasitics = f"extracted, {Path(options.spef).name}"
    elif design.evalTclString("grt::have_routes") == "1":
        design.evalTclString("estimate_parasitics -global_routing")
        parasitics = "global-route estimate"
    elif any(net.getWire() is not None or net.getGuides() for net in block.getNets()):
        return ["routed database without global routes, so no estimate was made"], "not measured"
    else:
        design.evalTclString("estimate_parasitics -placement")
        parasitics = "placement estimate"

    timing = Timing(design)

    # The timer gives an open clock pin an arrival of 0
    def arrival(inst):
        pin = next(iterm for iterm in inst.getITerms() if is_clock(iterm))
        value = timing.getPinArrival(pin, Timing.Rise, Timing.Max)
        if pin.getNet() is None or timing.isTimeInf(value):
            return None
        return value * 1e12

    # Every flip-flop
    problems = []
    flops = {}
    unclocked = []
    for inst in block.getInsts():
        if is_flop(inst.getMaster()):
            time = arrival(inst)
            if time is None:
                unclocked.append(inst.getName())
            else:
                flops[inst.getId()] = time
    if unclocked:
        problems.append(f"{len(unclocked)} flip-flops get no clock, such as {', '.join(unclocked[:3])}")
    if not flops:
        return problems + ["no clocked flip-flops"], "not measured"
    earliest, latest = min(flops.values()), max(flops.values())
    mean = statistics.fmean(flops.values())
    print(f"parasitics     {parasitics}, propagated clock, late rising arrival, no derates")
    print(f"flip-flops     {len(flops):,}, insertion delay {mean:.1f} ps mean, "
          f"{earliest:.1f} to {latest:.1f} ps, global skew {latest - earliest:.1f} ps")

    # Port registers
    bound = min(
        period - port["output_ns"][1] * 1000 - setup_uncertainty - PORT_PATH_PS
        for port in limits["timing"]["port"]
        if "func" in port["modes"] and port["name"].rstrip("_*") in STREAMS
    )
    print()
    print(f"Port registers, held within {bound:.1f} ps of the mean arrival")
    print(f"{'Interface':<12}{'Registers':>10}{'Mean':>10}{'Earliest':>10}{'Latest':>10}"
          f"{'Skew':>10}{'Offset':>10}   (ps)")
    for stream in STREAMS:
        ports = [bterm for bterm in block.getBTerms() if bterm.getName().startswith(stream + "_")]
        registers = (
            registers_behind([port.getNet() for port in ports if port.getIoType() == "INPUT"], False)
            | registers_behind([port.getNet() for port in ports if port.getIoType() == "OUTPUT"], True)
        ) & flops.keys()
        if not registers:
            problems.append(f"{stream}: no port registers")
            print(f"{stream:<12}{0:>10}")
            continue
        times = [flops[register] for register in registers]
        offset = max(times, key=lambda time: abs(time - mean)) - mean
        print(f"{stream:<12}{len(times):>10}{statistics.fmean(times):>10.1f}{min(times):>10.1f}"
              f"{max(times):>10.1f}{max(times) - min(times):>10.1f}{offset:>+10.1f}")
        if abs(offset) > bound:
            problems.append(f"{stream}: a port register is clocked {offset:+.1f} ps from the mean, "
                            f"bound {bound:.1f} ps")

    # Macro lead over their registers
    low, high = MACRO_LEAD_PS
    print()
    print(f"Macro clocks, lead over their registers planned at {low:.0f} to {high:.0f} ps")
    print(f"{'Macro':<30}{'Clock':>10}{'Registers':>10}{'Their mean':>12}{'Lead':>10}   (ps)")
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                    key=lambda inst: inst.getName())
    if not macros:
        problems.append("no macros")
    for inst in macros:
        name = macro_path(inst.getName())
        clock = arrival(inst)
        inputs = [term.getNet() for term in inst.getITerms() if term.isInputSignal() and not is_clock(term)]
        outputs = [term.getNet() for term in inst.getITerms() if term.isOutputSignal()]
        registers = (registers_behind(inputs, True) | registers_behind(outputs, False)) & flops.keys()
        if clock is None:
            problems.append(f"{name}: its clock pin gets no clock")
        if not registers:
            problems.append(f"{name}: no registers on its pins")
        if clock is None or not registers:
            print(f"{name:<30}{'none' if clock is None else f'{clock:.1f}':>10}{len(registers):>10}")
            continue
        theirs = statistics.fmean(flops[register] for register in registers)
        lead = theirs - clock
        print(f"{name:<30}{clock:>10.1f}{len(registers):>10,}{theirs:>12.1f}{lead:>+10.1f}")
        if not low <= lead <= high:
            problems.append(f"{name}: leads its registers by {lead:+.1f} ps, planned {low:.0f} to {high:.0f}")

    return problems, f"global skew {latest - earliest:.1f} ps, insertion {mean:.1f} ps ({parasitics})"


# ------------------------------------------------------------------------------
# Options and database
# ------------------------------------------------------------------------------
parser = argparse.ArgumentParser(prog="check_physical.py")
parser.add_argument("database", help="OpenROAD database, or a DEF read with the kit's LEFs")
parser.add_argument("--only", default=",".join(KEYS), help="comma-separated keys")
parser.add_argument("--spef", help="parasitics of a routed database, for clock_skew")
parser.add_argument("--limits", default=str(ROOT / "signoff" / "rupa.limits.toml"))
options = parser.parse_args()
selected = options.only.split(",")
unknown = sorted(set(selected) - set(KEYS))
if unknown:
    parser.error(f"unknown keys {', '.join(unknown)}, choose from {', '.join(KEYS)}")

with open(options.limits, "rb") as limits_file:
    limits = tomllib.load(limits_file)

tech = Tech()
if options.database.endswith(".def"):
    # A small test layout names its kit macros, whose LEFs follow the cells'
    with open(options.database) as layout:
        rams = sorted(set(re.findall(r"\b(fakeram\w+)", layout.read())))
    tech.readLef(str(KIT / "lef" / "asap7_tech_1x_201209.lef"))
    for threshold in ("L", "R", "SL"):
        tech.readLef(str(KIT / "lef" / f"asap7sc7p5t_28_{threshold}_1x_220121a.lef"))
    for ram in rams:
        tech.readLef(str(KIT / "lef" / f"{ram}.lef"))

design = Design(tech)
design.evalTclString("suppress_message STA 1212")
if options.database.endswith(".def"):
    design.readDef(options.database)
else:
    design.readDb(options.database)
block = design.getBlock()
print(f"database       {options.database}, {block.getName()}")

# Slow-corner Liberty of the cells and of the macros in the layout
if "clock_skew" in selected:
    library = KIT / "lib" / "NLDM"
    for threshold in ("L", "R", "SL"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            for path in sorted(glob.glob(f"{library}/asap7sc7p5t_{group}_{threshold}VT_SS_nldm_*.lib*")):
                design.evalTclString(f"read_liberty {path}")
    for ram in sorted({inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock()}):
        design.evalTclString(f"read_liberty {library / ram}.lib")

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
verdicts = {}
if "slvt_share" in selected:
    verdicts["slvt_share"] = slvt_share(block)
if "utilization_over_l" in selected:
    verdicts["utilization_over_l"] = utilization_over_l(block)
if "clock_skew" in selected:
    verdicts["clock_skew"] = clock_skew(design, block, limits)

section("Verdict")
for key, (problems, figure) in verdicts.items():
    print(f"{key:<20}{'FAIL' if problems else 'PASS':<6}{figure}")
    for problem in problems:
        print(f"{'':<26}{problem}")
failed = any(problems for problems, _ in verdicts.values())
print("physical checks: " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
