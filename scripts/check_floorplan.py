# ==============================================================================
# check_floorplan.py    Floorplan and scan check of a placed or routed database
# ==============================================================================
# Run in OpenROAD's Python:
#   openroad -python -exit scripts/check_floorplan.py build/rupa/placed.odb [flow/config.mk]

import re
import sys

import odb

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
ASPECT_RANGE = (1.0, 1.2)

# The outline is sized for 46% once scan and repair have grown the cells by 15%,
# so a placed or routed design lies between its synthesised share and that
# growth's end.
UTILIZATION_RANGE = (0.40, 0.53)
CHAINS = 16
SIGNAL_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
GRID_LAYERS = ("M1", "M2", "M5", "M6", "M7", "M8", "M9")
SUPPLY_PIN_LAYER = "M9"
TURNED = ("R90", "R270", "MXR90", "MYR90")

# The band along the notch's south edge ends short of the output stream's pins (um)
NOTCH_BAND_END = 240.0

# Fillers and decaps (LEF class CORE SPACER), well taps and antenna diodes carry
# no logic. They count neither in the utilization nor in the SLVT share.
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")

# Orientation and pin-edge channel (um) of each macro, by instance path
MACROS = {
    "u_fft.u_buf0_m0": ("R0", 10.0),
    "u_fft.u_buf0_m1": ("R0", 10.0),
    "u_fft.u_buf1_m0": ("MY", 20.0),
    "u_fft.u_buf1_m1": ("MY", 20.0),
    "u_ingress.u_history": ("MY", 5.0),
    "u_power.u_alloc": ("R0", 5.0),
    "u_grid.u_bank0": ("R0", 5.0),
    "u_grid.u_bank1": ("R0", 5.0),
    "u_grid.u_bank2": ("MY", 5.0),
    "u_grid.u_bank3": ("MY", 5.0),
}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def settings(path):
    values = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2)
    return values


def macro_path(name):
    return re.sub(r"[./]u_macro$", "", name).replace("/", ".")


def is_logic(master):
    return master.isCore() and master.getType() not in PHYSICAL_ONLY


# ------------------------------------------------------------------------------
# Outline and utilization, shared with check_physical.py
# ------------------------------------------------------------------------------
def outline(block):
    """Bounding box width and height, notch corner (None without an L) and L area, in um"""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / dbu, die.dy() / dbu
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    inner = [
        (x, y) for x, y in points
        if die.xMin() < x < die.xMax() and die.yMin() < y < die.yMax()
    ]
    notch = None
    if len(set(points)) == 6 and len(inner) == 1:
        notch = (inner[0][0] / dbu, inner[0][1] / dbu)
    else:
        # A rectangle die carries the notch as a full placement blockage
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            if (not blockage.isSoft() and blockage.getMaxDensity() in (0.0, 100.0)
                    and box.xMax() >= die.xMax() and box.yMax() >= die.yMax()):
                notch = (box.xMin() / dbu, box.yMin() / dbu)
    corner = notch or (width, height)
    l_area = width * height - (width - corner[0]) * (height - corner[1])
    return width, height, notch, l_area


def placed_area(block):
    """Areas in um2 of logic cells, of macros and of physical-only cells"""
    dbu = block.getDbUnitsPerMicron()
    areas = {"logic": 0.0, "macro": 0.0, "physical": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if master.isBlock():
            areas["macro"] += area
        elif is_logic(master):
            areas["logic"] += area
        else:
            areas["physical"] += area
    return areas


# ------------------------------------------------------------------------------
# Pin sides and scan tracing
# ------------------------------------------------------------------------------
def side(bterm, die, notch, dbu):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None
    box = boxes[0]
    x, y = (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu
    layer = box.getTechLayer().getName()
    if abs(x - die.xMin() / dbu) < 0.5 and y <= notch[1]:
        return "hub west", layer
    if abs(y - die.yMin() / dbu) < 0.5 and x <= notch[0]:
        return "hub south", layer
    if abs(y - notch[1]) < 0.5 and x >= notch[0]:
        return "notch", layer
    return f"elsewhere ({x:.1f}, {y:.1f})", layer


def is_buffer(inst):
    # Buffers and inverters that repair puts on a chain, one input and one output
    master = inst.getMaster()
    if not master.isCore() or master.isSequential():
        return False
    signals = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
    return len(signals) == 2 and re.match(r"(BUF|INV|HB)", master.getName()) is not None


def reach(net, scan_flops, depth=64):
    """Scan inputs and block pins that NET reaches directly or through buffers"""
    inputs, ports, frontier = [], [], [net]
    for _ in range(depth):
        following = []
        for each in frontier:
            ports += [bterm.getName() for bterm in each.getBTerms() if bterm.getIoType() == "OUTPUT"]
            for iterm in each.getITerms():
                inst = iterm.getInst()
                if not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() == "SI" and inst.getName() in scan_flops:
                    inputs.append(inst)
                elif is_buffer(inst):
                    output = [term for term in inst.getITerms() if term.isOutputSignal()][0]
                    if output.getNet() is not None:
                        following.append(output.getNet())
        frontier = following
        if not frontier:
            break
    return inputs, ports


def main():
    odb_path = sys.argv[1]
    config_path = sys.argv[2] if len(sys.argv) > 2 else "flow/config.mk"

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # --------------------------------------------------------------------------
    # Outline
    # --------------------------------------------------------------------------
    width, height, notch, l_area = outline(block)
    check(notch is not None, "outline: no L shape (die polygon or notch blockage)")
    if notch is None:
        notch = (width, height)

    aspect = width / height
    check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
          f"outline: bounding box aspect {aspect:.2f} outside {ASPECT_RANGE}")
    check(abs(notch[0] - width / 2) < 0.05 * width and abs(notch[1] - height / 2) < 0.05 * height,
          f"outline: notch corner at {notch[0]:.1f}, {notch[1]:.1f} is not the middle of the box")

    # --------------------------------------------------------------------------
    # Notch edges
    # --------------------------------------------------------------------------
    # Every signal layer carries an obstruction over the band between the core
    # and the notch's two inner edges, up to the output stream's pins.
    if notch is not None:
        # The rows' outline has a point per row, so the core's notch corner is
        # taken from the die's at the core margin.
        margin = block.getCoreArea().xMin() - die.xMin()
        notch_x, notch_y = round(notch[0] * dbu), round(notch[1] * dbu)
        core_x, core_y = notch_x - margin, notch_y - margin
        bands = [
            ("west", (core_x, core_y, notch_x, die.yMax())),
            ("south", (notch_x, core_y, round(NOTCH_BAND_END * dbu), notch_y)),
        ]
        covered = {}
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            layer = box.getTechLayer()
            if layer is None:
                continue
            covered.setdefault(layer.getName(), []).append(
                (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for layer_name in SIGNAL_LAYERS:
            for edge, (x0, y0, x1, y1) in bands:
                whole = any(
                    bx0 <= x0 and by0 <= y0 and bx1 >= x1 and by1 >= y1
                    for bx0, by0, bx1, by1 in covered.get(layer_name, []))
                check(whole, f"notch edges: no {layer_name} obstruction over the {edge} edge's band "
                             f"({x0 / dbu:.3f}, {y0 / dbu:.3f}) to ({x1 / dbu:.3f}, {y1 / dbu:.3f})")

    # --------------------------------------------------------------------------
    # Utilization over the L
    # --------------------------------------------------------------------------
    areas = placed_area(block)
    utilization = (areas["logic"] + areas["macro"]) / l_area
    check(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
          f"utilization: {utilization:.1%} over the L, outside {UTILIZATION_RANGE}")

    # --------------------------------------------------------------------------
    # Macros, orientation and pin-edge keep-outs
    # --------------------------------------------------------------------------
    cells = [
        inst for inst in block.getInsts()
        if inst.getMaster().isCore() and inst.getPlacementStatus() != "NONE"
    ]
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found[macro_path(inst.getName())] = inst

    for path, (orientation, channel) in MACROS.items():
        inst = found.get(path)
        if not check(inst is not None, f"macro {path}: missing"):
            continue
        placed = inst.getOrient()
        check(placed not in TURNED, f"macro {path}: turned by 90 degrees ({placed})")
        check(placed == orientation, f"macro {path}: {placed}, planned {orientation}")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              f"macro {path}: not fixed ({inst.getPlacementStatus()})")

        # The kit macros' signal pins lie on their west edge in R0
        box = inst.getBBox()
        reach_dbu = int(channel * dbu) - 1
        if placed in ("R0", "MX"):
            strip = (box.xMin() - reach_dbu, box.yMin(), box.xMin(), box.yMax())
        else:
            strip = (box.xMax(), box.yMin(), box.xMax() + reach_dbu, box.yMax())
        inside = [
            cell.getName() for cell in cells
            if cell.getBBox().xMax() > strip[0] and cell.getBBox().xMin() < strip[2]
            and cell.getBBox().yMax() > strip[1] and cell.getBBox().yMin() < strip[3]
        ]
        check(not inside, f"macro {path}: {len(inside)} cells in the {channel:g} um pin-edge "
                          f"channel, such as {', '.join(inside[:3])}")

    unknown = sorted(set(found) - set(MACROS))
    check(not unknown, f"macros: unplanned {', '.join(unknown)}")

    # --------------------------------------------------------------------------
    # Pin sides by interface
    # --------------------------------------------------------------------------
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            check(layers == {SUPPLY_PIN_LAYER}, f"pin {name}: supply pins on {sorted(layers)}")
            continue
        if name.startswith("s_axis_"):
            wanted = "hub west"
        elif name.startswith("m_axis_"):
            wanted = "notch"
        else:
            wanted = "hub south"
        placed, layer = side(bterm, die, notch, dbu)
        check(placed == wanted, f"pin {name}: {placed}, planned on the {wanted} edge")
        check(layer in SIGNAL_LAYERS, f"pin {name}: on {layer}")

    # --------------------------------------------------------------------------
    # Scan chains
    # --------------------------------------------------------------------------
    scan_flops = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("SDFH"):
            scan_flops.add(inst.getName())
        elif master.isCore() and master.isSequential() and not master.getName().startswith("ICG"):
            failures.append(f"scan: {inst.getName()} ({master.getName()}) is not a scan flip-flop")

    lengths = []
    visited = set()
    for chain in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        length = 0
        ended = False
        while net is not None:
            inputs, ports = reach(net, scan_flops)
            if f"scan_out[{chain}]" in ports and not inputs:
                ended = True
                break
            if len(inputs) != 1:
                failures.append(f"scan: chain {chain} branches or stops after {length} flip-flops")
                break
            inst = inputs[0]
            if inst.getName() in visited:
                failures.append(f"scan: chain {chain} loops at {inst.getName()}")
                break
            visited.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
        check(ended, f"scan: chain {chain} does not end on scan_out[{chain}]")
        lengths.append(length)

    check(len(scan_flops) > 0, "scan: no scan flip-flops")
    check(visited == scan_flops, f"scan: {len(scan_flops - visited)} scan flip-flops on no chain")
    if lengths:
        check(max(lengths) - min(lengths) <= 1, f"scan: chains of {min(lengths)} to {max(lengths)} flip-flops")

    # --------------------------------------------------------------------------
    # Routing layers and power grid
    # --------------------------------------------------------------------------
    flow = settings(config_path)
    check(flow.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[-1],
          f"routing: MAX_ROUTING_LAYER is {flow.get('MAX_ROUTING_LAYER')}, planned {SIGNAL_LAYERS[-1]}")
    check(flow.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS,
          f"routing: MIN_ROUTING_LAYER is {flow.get('MIN_ROUTING_LAYER')}")
    check(flow.get("MIN_CLK_ROUTING_LAYER") in SIGNAL_LAYERS,
          f"routing: MIN_CLK_ROUTING_LAYER is {flow.get('MIN_CLK_ROUTING_LAYER')}")

    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if not check(net is not None, f"grid: no {name} net"):
            continue
        layers = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and not box.isVia():
                    layers.add(box.getTechLayer().getName())
        missing = sorted(set(GRID_LAYERS) - layers)
        check(not missing, f"grid: {name} has no straps on {', '.join(missing)}")

    # --------------------------------------------------------------------------
    # Verdict
    # --------------------------------------------------------------------------
    print(f"outline        {width:.2f} x {height:.2f} um, notch at {notch[0]:.2f}, {notch[1]:.2f}, "
          f"L area {l_area:.0f} um2, aspect {aspect:.3f}")
    print(f"utilization    {utilization:.1%} (logic cells {areas['logic']:.0f} um2, macros "
          f"{areas['macro']:.0f} um2, not counted: fillers, decaps and taps {areas['physical']:.0f} um2)")
    print(f"scan chains    {len(lengths)}, {min(lengths) if lengths else 0} to "
          f"{max(lengths) if lengths else 0} flip-flops, {len(scan_flops)} scan flip-flops")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("floorplan check: " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
