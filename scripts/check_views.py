#!/usr/bin/env python3
# ============================================================================
# check_views.py    Hand-off views against each other and sign-off
# ============================================================================

import argparse
import bisect
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

CORNERS = ["ss", "ff", "tt"]
SPEF_CORNERS = ["ss", "ff"]
LOAD_FF = 5.0
INSERTION_TOLERANCE_PS = 1.0

# Setup and hold arcs must match the report exactly. The model's output tables
# treat the routed wire between the last driver and the pin only roughly, so
# clock-to-output may differ by the figures below.
CONSTRAINT_TOLERANCE_PS = 0.5
OUTPUT_TOLERANCE_PS = {"scan_out": 30.0}
OUTPUT_TOLERANCE_DEFAULT_PS = 15.0
PHYSICAL_ONLY = re.compile(r"^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)")
SCALE = 1000

# Pin sides by interface: the edge (as a line of the outline) and the layer
PIN_SIDES = [
    (re.compile(r"^s_axis_"), "west", "M4"),
    (re.compile(r"^m_axis_"), "notch", "M5"),
    (re.compile(r"^(clk|rst_n|scan_en|scan_in|scan_out)"), "south", "M5"),
]


class Results:
    def __init__(self):
        self.rows = []

    def add(self, view, item, passed, detail=""):
        self.rows.append((view, item, passed, detail))
        print(f"{'PASS' if passed else 'FAIL'}  {view:8s} {item:34s} {detail}", flush=True)

    def unchecked(self, view, item, reason):
        self.rows.append((view, item, None, reason))
        print(f"NOTE  {view:8s} {item:34s} unchecked: {reason}", flush=True)

    def failed(self):
        return [row for row in self.rows if row[2] is False]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            hasher.update(block)
    return hasher.hexdigest()


def plain(name):
    return name.replace("\\", "").strip()


def um(value):
    return round(float(value) * SCALE)


# ----------------------------------------------------------------------------
# Database facts from the SS session
# ----------------------------------------------------------------------------
def read_database(path):
    database = {"die": [], "ports": {}, "insts": {}, "macro_pins": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                database["die"].append((um(fields[1]), um(fields[2])))
            elif fields[0] == "port":
                name, direction, use, layer = fields[1:5]
                port = database["ports"].setdefault(name, {"direction": direction, "use": use, "shapes": []})
                port["shapes"].append((layer, tuple(um(value) for value in fields[5:9])))
            elif fields[0] == "inst":
                pins = dict(field.split("=", 1) for field in fields[4:])
                database["insts"][plain(fields[1])] = (fields[2], fields[3], {pin: plain(net) for pin, net in pins.items()})
            elif fields[0] == "macro_pin":
                database["macro_pins"].setdefault(fields[1], {})[fields[2]] = fields[3]
    return database


def signal_ports(database):
    return {name: port for name, port in database["ports"].items() if port["use"] not in ("POWER", "GROUND")}


def outline_rects(points):
    edges = [(a, b) for a, b in zip(points, points[1:] + points[:1]) if a[0] == b[0]]
    levels = sorted({y for _, y in points})
    rects = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if min(a[1], b[1]) < middle < max(a[1], b[1]))
        rects += [(x1, low, x2, high) for x1, x2 in zip(crossings[0::2], crossings[1::2])]
    return rects


def subtract(rects, hole):
    hx1, hy1, hx2, hy2 = hole
    result = []
    for x1, y1, x2, y2 in rects:
        if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
            result.append((x1, y1, x2, y2))
            continue
        if y1 < hy1:
            result.append((x1, y1, x2, hy1))
        if hy2 < y2:
            result.append((x1, hy2, x2, y2))
        if x1 < hx1:
            result.append((x1, max(y1, hy1), hx1, min(y2, hy2)))
        if hx2 < x2:
            result.append((hx2, max(y1, hy1), x2, min(y2, hy2)))
    return result


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def inside_outline(rect, outline):
    return sum(overlap(rect, part) for part in outline) == area(rect)


def outline_edges(points):
    return list(zip(points, points[1:] + points[:1]))


def edge_of(box, points):
    """The outline edge that one side of the box lies on: west, south, east, north or notch."""
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    for a, b in outline_edges(points):
        if a[0] == b[0]:
            if a[0] in (box[0], box[2]) and min(a[1], b[1]) <= box[1] and box[3] <= max(a[1], b[1]):
                return "west" if a[0] == min(xs) else "east" if a[0] == max(xs) else "notch"
        elif a[1] in (box[1], box[3]) and min(a[0], b[0]) <= box[0] and box[2] <= max(a[0], b[0]):
            return "south" if a[1] == min(ys) else "north" if a[1] == max(ys) else "notch"
    return None


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path):
    text = open(path).read()
    lef = {"size": None, "pins": {}, "obs": {}}
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    lef["size"] = (um(size.group(1)), um(size.group(2))) if size else None
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        body = pin.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)", body)
        use = re.search(r"USE\s+(\S+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(um(value) for value in words[1:5])))
        lef["pins"][pin.group(1)] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1) if use else None,
            "shapes": shapes,
        }
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    layer = None
    for line in (obstruction.group(1) if obstruction else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            lef["obs"].setdefault(layer, []).append(tuple(um(value) for value in words[1:5]))
        elif words[:1] == ["POLYGON"]:
            lef["obs"].setdefault(layer, []).append(None)
    return lef


def check_lef(results, path, database):
    lef = read_lef(path)
    points = database["die"]
    outline = outline_rects(points)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    results.add("lef", "size is the bounding box", lef["size"] == (max(xs) - min(xs), max(ys) - min(ys)),
                f"{lef['size']} against {(max(xs) - min(xs), max(ys) - min(ys))} nm")

    ports = database["ports"]
    missing = sorted(set(ports) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(ports))
    results.add("lef", "every port a pin", not missing and not extra,
                f"{len(lef['pins'])} pins, {len(ports)} ports; missing {missing[:4]} extra {extra[:4]}")

    wrong_shape = []
    wrong_direction = []
    wrong_side = []
    for name, port in ports.items():
        pin = lef["pins"].get(name)
        if pin is None:
            continue
        if sorted(pin["shapes"]) != sorted(port["shapes"]):
            wrong_shape.append(name)
        if pin["direction"] != port["direction"]:
            wrong_direction.append(name)
        if port["use"] in ("POWER", "GROUND"):
            if {layer for layer, _ in pin["shapes"]} != {"M9"}:
                wrong_side.append(f"{name} not on M9")
            continue
        for pattern, side, layer in PIN_SIDES:
            if pattern.match(name):
                for shape_layer, box in pin["shapes"]:
                    found = edge_of(box, points)
                    if shape_layer != layer or found != side or not inside_outline(box, outline):
                        wrong_side.append(f"{name} {shape_layer} {found}")
                break
        else:
            wrong_side.append(f"{name} has no interface")
    results.add("lef", "pin layers and boxes as the odb", not wrong_shape, f"{len(wrong_shape)} differ {wrong_shape[:4]}")
    results.add("lef", "pin directions as the odb", not wrong_direction, f"{len(wrong_direction)} differ {wrong_direction[:4]}")
    results.add("lef", "pins on their edge and layer", not wrong_side,
                f"{len(wrong_side)} off {wrong_side[:4]}; s_axis west M4, m_axis notch M5, clock/reset/scan south M5, supply M9")

    outline_area = sum(area(part) for part in outline)
    for level in range(1, 10):
        layer = f"M{level}"
        rects = lef["obs"].get(layer, [])
        holes = [box for port in lef["pins"].values() for shape_layer, box in port["shapes"] if shape_layer == layer]
        problems = []
        if not rects or None in rects:
            problems.append("no rectangles")
        rects = [rect for rect in rects if rect]
        if any(not inside_outline(rect, outline) for rect in rects):
            problems.append("outside the L")
        ordered = sorted(rects)
        for i, rect in enumerate(ordered):
            for other in ordered[i + 1:]:
                if other[0] >= rect[2]:
                    break
                if overlap(rect, other):
                    problems.append("overlapping")
                    break
        if any(overlap(rect, hole) for rect in rects for hole in holes):
            problems.append("over a pin")
        covered = sum(area(rect) for rect in rects) + sum(area(hole) for hole in holes)
        if covered != outline_area:
            problems.append(f"covers {covered / 1e6:.3f} of {outline_area / 1e6:.3f} um2")
        results.add("lef", f"{layer} obstructs the L less pins", not problems,
                    f"{len(rects)} rectangles, {len(holes)} pin shapes {' '.join(problems)}")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_liberty(path):
    text = open(path).read()
    header = re.match(r"\s*/\*(.*?)\*/", text, re.S)
    body = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)\s*(?:;|\n)|(\w+)\s*\(((?:[^()"]|"[^"]*")*)\)\s*;|(\}))')
    root = {"type": "root", "args": "", "attrs": {}, "complex": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(body):
        match = token.match(body, position)
        if not match:
            if body[position:].strip() == "":
                break
            raise ValueError(f"{path}: cannot read at {body[position:position + 60]!r}")
        position = match.end()
        if match.group(1):
            group = {"type": match.group(1), "args": match.group(2).strip().strip('"'), "attrs": {}, "complex": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1]["attrs"][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1]["complex"].setdefault(match.group(5), []).append(match.group(6))
        else:
            stack.pop()
    return (header.group(1) if header else ""), root


def groups(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def table_value(table, load):
    values = numbers(table["complex"]["values"][0])
    if len(values) == 1:
        return values[0]
    index = numbers(table["complex"]["index_1"][0])
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def liberty_pins(cell):
    pins = {}
    for pin in groups(cell, "pin"):
        pins[pin["args"]] = pin
    for bus in groups(cell, "bus"):
        for pin in groups(bus, "pin"):
            pins[pin["args"]] = pin
    return pins


def arcs(pin):
    found = {}
    for timing in groups(pin, "timing"):
        kind = timing["attrs"].get("timing_type")
        found[kind] = timing
    return found


def read_reports(path):
    reports = {}
    current = None
    for line in open(path):
        if line.startswith("### "):
            name, kind, edge = line.split()[1:4]
            current = reports.setdefault((name, kind, edge), [])
        elif current is not None:
            current.append(line.rstrip("\n"))
    figures = {}
    for key, lines in reports.items():
        name = key[0]
        text = "\n".join(lines)
        arrival = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", text, re.M)
        required = re.search(r"^\s*(-?[\d.]+)\s+data required time", text, re.M)
        port = re.search(r"^\s*-?[\d.]+\s+(-?[\d.]+)\s+[\^v]\s+" + re.escape(name) + r" \(in\)", text, re.M)
        uncertainty = re.search(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty", text, re.M)
        if not arrival:
            figures[key] = None
            continue
        figures[key] = {
            "arrival": float(arrival.group(1)),
            "required": float(required.group(1)) if required else None,
            "port": float(port.group(1)) if port else None,
            "uncertainty": float(uncertainty.group(1)) if uncertainty else 0.0,
        }
    return figures


def model_from_report(kind, figure, period):
    """The figure of the model's arc that the report implies, in ps. The model
    holds no clock uncertainty, so the report's is taken back out."""
    if figure is None:
        return None
    if kind in ("late", "early"):
        return figure["arrival"]
    path = figure["arrival"] - figure["port"]
    required = figure["required"] - figure["uncertainty"]
    if kind == "setup":
        return path - (required - period)
    return required - path


def check_liberty(results, views, work, database, signoff, corner, period, shown):
    path = os.path.join(views, f"rupa_{corner}.lib")
    header, root = read_liberty(path)
    library = groups(root, "library")[0]
    cell = [group for group in groups(library, "cell") if group["args"] == "rupa"][0]
    view = f"lib {corner}"

    caveat = "typical-only"
    results.add(view, "header states the SRAM caveat",
                caveat in header and caveat in library["attrs"].get("comment", ""), library["attrs"].get("comment", ""))

    outline_area = sum(area(part) for part in outline_rects(database["die"])) / 1e6
    cell_area = float(cell["attrs"].get("area", "0"))
    results.add(view, "area is the L", abs(cell_area - outline_area) < 0.01, f"{cell_area:.3f} against {outline_area:.3f} um2")

    pins = liberty_pins(cell)
    ports = signal_ports(database)
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    supplies = sorted(group["args"] for group in groups(cell, "pg_pin"))
    results.add(view, "every port a pin", not missing and not extra,
                f"{len(pins)} pins, {len(ports)} signal ports, supplies {supplies}; missing {missing[:4]} extra {extra[:4]}")
    results.add(view, "supplies are pg pins", supplies == ["VDD", "VSS"], str(supplies))

    clock = pins.get("clk", {"attrs": {}})
    results.add(view, "clk is the clock pin", clock["attrs"].get("clock") == "true",
                f"capacitance {clock['attrs'].get('capacitance')} fF")

    no_arc = []
    no_capacitance = []
    wrong_direction = []
    for name, port in ports.items():
        pin = pins.get(name)
        if pin is None:
            continue
        if pin["attrs"].get("direction") != port["direction"]:
            wrong_direction.append(name)
        if name == "clk":
            continue
        found = arcs(pin)
        wanted = ["setup_rising", "hold_rising"] if port["direction"] == "input" else ["rising_edge"]
        if any(kind not in found or found[kind]["attrs"].get("related_pin") != "clk" for kind in wanted):
            no_arc.append(name)
        if port["direction"] == "input" and float(pin["attrs"].get("capacitance", 0)) <= 0:
            no_capacitance.append(name)
    results.add(view, "pin directions as the odb", not wrong_direction, f"{len(wrong_direction)} differ {wrong_direction[:4]}")
    results.add(view, "every port has its arcs to clk", not no_arc, f"{len(no_arc)} without {no_arc[:6]}")
    results.add(view, "every input has a capacitance", not no_capacitance, f"{len(no_capacitance)} without {no_capacitance[:6]}")

    reports = read_reports(os.path.join(work, f"ports_{corner}.rpt"))
    worst = {"constraint": (0.0, None), "output": (0.0, None)}
    beyond = []
    missing_report = []
    side_by_side = []
    early = {}
    for name, port in ports.items():
        pin = pins.get(name)
        if name == "clk" or pin is None:
            continue
        found = arcs(pin)
        if port["direction"] == "input":
            pairs = [("setup", "setup_rising"), ("hold", "hold_rising")]
        else:
            pairs = [("late", "rising_edge")]
        for kind, timing_type in pairs:
            for edge in ("rise", "fall"):
                figure = model_from_report(kind, reports.get((name, kind, edge)), period)
                timing = found.get(timing_type)
                table_name = f"{edge}_constraint" if kind in ("setup", "hold") else f"cell_{edge}"
                tables = groups(timing, table_name) if timing else []
                if figure is None or not tables:
                    missing_report.append(f"{name} {kind} {edge}")
                    continue
                model = table_value(tables[0], LOAD_FF)
                difference = model - figure
                group = "output" if kind == "late" else "constraint"
                if abs(difference) > abs(worst[group][0]):
                    worst[group] = (difference, f"{name} {kind} {edge}")
                if group == "output":
                    tolerance = OUTPUT_TOLERANCE_PS.get(re.sub(r"\[\d+\]$", "", name), OUTPUT_TOLERANCE_DEFAULT_PS)
                else:
                    tolerance = CONSTRAINT_TOLERANCE_PS
                if abs(difference) > tolerance:
                    beyond.append(f"{name} {kind} {edge} {difference:+.1f}")
                if (name, kind) in shown:
                    side_by_side.append((name, kind, edge, model, figure))
        if port["direction"] == "output":
            for edge in ("rise", "fall"):
                figure = model_from_report("early", reports.get((name, "early", edge)), period)
                if figure is not None:
                    early[(name, edge)] = figure
    results.add(view, "setup and hold as the report", not missing_report and not [item for item in beyond if " late " not in item],
                f"worst {worst['constraint'][0]:+.2f} ps at {worst['constraint'][1]} (tolerance {CONSTRAINT_TOLERANCE_PS} ps); "
                f"no report or arc for {len(missing_report)} {missing_report[:4]}")
    results.add(view, "clock-to-output as the report", not [item for item in beyond if " late " in item],
                f"worst {worst['output'][0]:+.2f} ps at {worst['output'][1]} (tolerance {OUTPUT_TOLERANCE_DEFAULT_PS} ps, "
                f"scan_out {OUTPUT_TOLERANCE_PS['scan_out']} ps); beyond {beyond[:4]}")

    facts = dict(line.rstrip("\n").split("\t", 1) for line in open(os.path.join(work, f"timing_{corner}.tsv")))
    insertion = float(facts["insertion"])
    driven = float(facts["insertion_driven"])
    figures = json.load(open(os.path.join(signoff, "report.json")))["figures"]
    key = f"clock_arrival_clk_func_{corner.upper()}_ns"
    if key in figures:
        reference = figures[key] * 1000
        results.add(view, "insertion delay as sign-off", abs(driven - reference) <= INSERTION_TOLERANCE_PS,
                    f"{driven:.1f} ps with sign-off's port driver against sign-off's {reference:.1f} ps "
                    f"({insertion:.1f} ps from the pin)")
    else:
        results.add(view, "insertion delay as sign-off", False, f"sign-off's report has no {key}")
    return {"side_by_side": side_by_side, "insertion": insertion, "facts": facts, "pins": pins, "early": early}


# ----------------------------------------------------------------------------
# Netlist and port module
# ----------------------------------------------------------------------------
def read_modules(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"(\(\*\s*blackbox\s*\*\)\s*)?module\s+(\S+)\s*\((.*?)\);(.*?)endmodule", text, re.S):
        blackbox, name, _, body = match.groups()
        ports = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            direction, high, low, names = declaration.groups()
            for base in names.split(","):
                base = plain(base)
                if high is None:
                    ports[base] = direction
                else:
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{base}[{index}]"] = direction
        modules[name] = {"blackbox": bool(blackbox), "ports": ports, "body": body}
    return modules


def read_instances(body):
    instances = {}
    keywords = {"input", "output", "inout", "wire", "assign", "module", "endmodule"}
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    for match in statement.finditer(body):
        cell, name, connections = match.groups()
        if cell in keywords:
            continue
        pins = {}
        for pin, net in connection.findall(connections):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit:
                        pins[f"{pin}[{index}]"] = bit
            elif net.strip():
                pins[pin] = plain(net)
        instances[plain(name)] = (cell, pins)
    return instances


def check_netlist(results, views, database):
    modules = read_modules(os.path.join(views, "rupa.v"))
    ports = {name: port["direction"] for name, port in signal_ports(database).items()}
    top = modules.get("rupa")
    results.add("netlist", "top module rupa", top is not None and not top["blackbox"], f"modules {sorted(modules)}")
    if top is None:
        return
    results.add("netlist", "ports as the odb", top["ports"] == ports,
                f"{len(top['ports'])} ports, {len(ports)} in the odb")

    boxes = {name: module for name, module in modules.items() if module["blackbox"]}
    macros = database["macro_pins"]
    results.add("netlist", "SRAM macros are black boxes", sorted(boxes) == sorted(macros)
                and all(boxes[name]["ports"] == macros[name] for name in macros),
                f"black boxes {sorted(boxes)}, macros in the odb {sorted(macros)}")

    instances = read_instances(top["body"])
    logical = {name: entry for name, entry in database["insts"].items() if not PHYSICAL_ONLY.match(entry[1])}
    missing = sorted(set(logical) - set(instances))
    extra = sorted(set(instances) - set(logical))
    results.add("netlist", "instances as the odb", not missing and not extra,
                f"{len(instances)} instances, {len(logical)} in the odb less {len(database['insts']) - len(logical)} "
                f"fillers and taps; missing {missing[:3]} extra {extra[:3]}")
    wrong_master = [name for name in logical if name in instances and instances[name][0] != logical[name][0]]
    wrong_net = [name for name in logical if name in instances and instances[name][1] != logical[name][2]]
    connections = sum(len(entry[2]) for entry in logical.values())
    results.add("netlist", "masters and connections as the odb", not wrong_master and not wrong_net,
                f"{connections} pin connections; {len(wrong_master)} masters and {len(wrong_net)} instances differ "
                f"{(wrong_master + wrong_net)[:3]}")

    declared = read_modules(os.path.join(views, "rupa_ports.v")).get("rupa")
    results.add("ports.v", "port module as the netlist", declared is not None and declared["ports"] == top["ports"]
                and declared["blackbox"], f"{len(declared['ports']) if declared else 0} ports")
    return instances


# ----------------------------------------------------------------------------
# SPEF, GDS and SDC
# ----------------------------------------------------------------------------
def spef_ports(path):
    names = {}
    ports = set()
    section = None
    design = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                break
            elif section == "map" and line.startswith("*"):
                index, name = line.split(None, 1)
                names[index] = plain(name.strip())
            elif section == "ports" and line.strip():
                name = line.split()[0]
                ports.add(names.get(name, plain(name)))
    return design, ports


def check_spef(results, views, signoff, database):
    hashes = {}
    for corner in SPEF_CORNERS:
        view = os.path.join(views, f"rupa_{corner}.spef")
        source = os.path.join(signoff, "parasitics", f"{corner.upper()}.spef")
        hashes[corner] = digest(view)
        same = os.path.exists(source) and digest(source) == hashes[corner]
        results.add(f"spef {corner}", "sign-off's extraction", same, source)
        design, ports = spef_ports(view)
        signals = set(signal_ports(database))
        results.add(f"spef {corner}", "design and ports as the odb", design == "rupa" and ports == signals,
                    f"design {design}, {len(ports)} ports, {len(signals)} in the odb")
    if hashes["ss"] == hashes["ff"]:
        results.unchecked("spef", "max and min RC differ",
                          "sign-off's SS and FF files are one extraction, since the kit's rule file has one corner")


def check_gds(results, views, build, database):
    view = os.path.join(views, "rupa.gds")
    results.add("gds", "the file sign-off judged", digest(view) == digest(os.path.join(build, "final.gds")),
                os.path.join(build, "final.gds"))
    try:
        import klayout.db as kdb
    except ImportError:
        results.add("gds", "outline", False, "klayout's Python module is not installed")
        return
    layout = kdb.Layout()
    layout.read(view)
    top = layout.top_cells()
    points = database["die"]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    results.add("gds", "one top cell rupa", [cell.name for cell in top] == ["rupa"], str([cell.name for cell in top]))
    if len(top) != 1:
        return
    scale = layout.dbu * SCALE
    box = top[0].bbox()
    bounds = (round(box.left * scale), round(box.bottom * scale), round(box.right * scale), round(box.top * scale))
    results.add("gds", "bounding box within the die", bounds[0] >= min(xs) and bounds[1] >= min(ys)
                and bounds[2] <= max(xs) and bounds[3] <= max(ys), f"{bounds} nm")

    free = [(min(xs), min(ys), max(xs), max(ys))]
    for rect in outline_rects(points):
        free = subtract(free, rect)
    shapes = 0
    for rect in free:
        notch = kdb.Box(*(round(value / scale) for value in rect)).enlarged(-1, -1)
        for layer in layout.layer_indexes():
            found = kdb.Region(top[0].begin_shapes_rec_overlapping(layer, notch))
            shapes += (found & kdb.Region(notch)).count()
    results.add("gds", "nothing drawn in the notch", shapes == 0,
                f"{shapes} shapes overlap {len(free)} notch rectangle(s), every layer")


def check_sdc(results, views, flow_home, instances):
    reference = {}
    for mode in ("func", "shift"):
        text = open(os.path.join(views, f"rupa_{mode}.sdc")).read()
        helper = re.findall(r"^\s*(source\s.*|.*at_mean_arrival.*)$", text, re.M)
        pins = re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", text)
        reference[mode] = pins
        instance, _, pin = pins[0].rpartition("/") if pins else ("", "", "")
        found = instance in instances and pin in instances[instance][1]
        results.add(f"sdc {mode}", "stands alone, reference in the netlist", not helper and found,
                    f"reference {pins[0] if pins else None}; helper lines {helper}")

    # The kit's clock gates hold their clock arc under a condition on ENA and SE,
    # and OpenSTA stops every gated clock where SE is held at 1. The check reads
    # a copy of the flip-flop libraries without that condition, as sign-off
    # does, so that a constraint that holds scan_en at 1 is timed as well.
    scratch = tempfile.TemporaryDirectory()
    libraries = []
    nldm = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for vt in ("RVT", "LVT", "SLVT"):
            library = sorted(glob.glob(os.path.join(nldm, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))[0]
            if group == "SEQ":
                copy = os.path.join(scratch.name, os.path.basename(library))
                text = open(library).read()
                open(copy, "w").write(re.sub(r'when : "\(ENA\) \+ \(!ENA \* SE\)";', "", text))
                library = copy
            libraries.append(library)
    libraries += [os.path.join(nldm, f"{macro}.lib") for macro in
                  ("fakeram7_256x256", "fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")]
    for mode in ("func", "shift"):
        script = "\n".join(
            [f"read_liberty {library}" for library in libraries]
            + [f"read_verilog {os.path.join(views, 'rupa.v')}", "link_design rupa",
               f"read_sdc {os.path.join(views, f'rupa_{mode}.sdc')}",
               "set_propagated_clock [all_clocks]",
               "puts CHECK_SETUP_BEGIN",
               "check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock",
               "puts CHECK_SETUP_END", "exit"])
        with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
            handle.write(script)
        run = subprocess.run(["sta", "-no_splash", "-threads", "2", handle.name], capture_output=True, text=True)
        os.unlink(handle.name)
        output = run.stdout + run.stderr
        listed = re.search(r"CHECK_SETUP_BEGIN\n(.*?)CHECK_SETUP_END", output, re.S)
        problems = [line for line in output.splitlines() if re.search(r"Error|not found|Warning: .*sdc", line)]
        clean = run.returncode == 0 and listed is not None and listed.group(1).strip() == "" and not problems
        results.add(f"sdc {mode}", "netlist timed with it, all constrained", clean,
                    (listed.group(1).strip()[:300] if listed else output[-300:]) + " ".join(problems[:3]))
    scratch.cleanup()


# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
def read_scan_enable(results, work, corner):
    path = os.path.join(work, f"scan_enable_{corner}.tsv")
    keys = ["enables", "max_paths", "max_shortest", "max_longest", "min_paths", "min_shortest", "min_longest"]
    try:
        tree = dict(line.rstrip("\n").split("\t", 1) for line in open(path))
        counts = [int(tree[key]) for key in ("enables", "max_paths", "min_paths")]
        [float(tree[key]) for key in keys[2:4] + keys[5:]]
    except (OSError, KeyError, ValueError) as error:
        results.add(f"lib {corner}", "scan enable tree read", False, f"{path}: {error}")
        return None
    reached = counts[0] > 0 and counts[1] == counts[0] and counts[2] == counts[0]
    results.add(f"lib {corner}", "scan enable tree reaches every SE", reached,
                f"{counts[0]} SE pins, {counts[1]} and {counts[2]} paths")
    return tree if reached else None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()

    results = Results()
    database = read_database(os.path.join(arguments.work, "database.tsv"))
    period = 833.3

    wanted = ["rupa.gds", "rupa.lef", "rupa.v", "rupa_ports.v", "rupa_func.sdc", "rupa_shift.sdc"]
    wanted += [f"rupa_{corner}.lib" for corner in CORNERS] + [f"rupa_{corner}.spef" for corner in SPEF_CORNERS]
    absent = [name for name in wanted if not os.path.exists(os.path.join(arguments.views, name))
              or not os.path.getsize(os.path.join(arguments.views, name))]
    results.add("views", "every file present", not absent, f"missing or empty {absent}")
    if absent:
        sys.exit(1)

    check_lef(results, os.path.join(arguments.views, "rupa.lef"), database)

    shown = {("m_axis_tvalid", "late"), ("s_axis_tready", "late"), ("s_axis_tvalid", "setup"),
             ("s_axis_tvalid", "hold"), ("s_axis_tdata[0]", "setup"), ("s_axis_tdata[0]", "hold")}
    models = {}
    for corner in CORNERS:
        models[corner] = check_liberty(results, arguments.views, arguments.work, database, arguments.signoff,
                                       corner, period, shown)

    slower = [name for name, pin in models["ss"]["pins"].items()
              if "rising_edge" in arcs(pin) and name in models["ff"]["pins"]
              and table_value(groups(arcs(pin)["rising_edge"], "cell_rise")[0], LOAD_FF)
              <= table_value(groups(arcs(models["ff"]["pins"][name])["rising_edge"], "cell_rise")[0], LOAD_FF)]
    results.add("lib", "SS outputs slower than FF", not slower, f"{len(slower)} not {slower[:4]}")

    instances = check_netlist(results, arguments.views, database)
    check_spef(results, arguments.views, arguments.signoff, database)
    check_gds(results, arguments.views, arguments.build, database)
    check_sdc(results, arguments.views, arguments.flow_home, instances or {})

    print("\nArcs against the timing report of the same corner (ps, output load 5 fF)")
    print(f"{'corner':7s}{'port':18s}{'arc':7s}{'edge':6s}{'Liberty':>10s}{'report':>10s}")
    for corner in CORNERS:
        for name, kind, edge, model, figure in sorted(models[corner]["side_by_side"]):
            print(f"{corner:7s}{name:18s}{kind:7s}{edge:6s}{model:10.1f}{figure:10.1f}")
    print("\nClock insertion delay, mean register arrival (ps)")
    for corner in CORNERS:
        facts = models[corner]["facts"]
        print(f"{corner:7s}{models[corner]['insertion']:8.1f}   budgets counted from {facts['reference']} "
              f"at {float(facts['reference_arrival']):.1f}")
    print("\nEarly clock-to-output, which the model does not carry (ps)")
    for corner in CORNERS:
        early = models[corner]["early"]
        for name in ("m_axis_tvalid", "s_axis_tready"):
            if (name, "rise") in early:
                print(f"{corner:7s}{name:18s}{early[(name, 'rise')]:8.1f} rise {early[(name, 'fall')]:8.1f} fall")

    print("\nScan enable tree, scan_en pin to the SE pins, no derate (ps)")
    for corner in CORNERS:
        tree = read_scan_enable(results, arguments.work, corner)
        if tree:
            print(f"{corner:7s}{int(tree['enables']):6d} pins  shortest {float(tree['min_shortest']):7.1f}"
                  f"  longest {float(tree['max_longest']):7.1f}")

    failed = results.failed()
    print(f"\n{len(results.rows) - len(failed)} of {len(results.rows)} items pass"
          + (f", {len(failed)} fail" if failed else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
