#!/usr/bin/env python3
# ============================================================================
# lef_outline.py    Abstract LEF obstructions over the L outline
# ============================================================================
import re
import sys

ROUTING_LAYERS = [f"M{level}" for level in range(1, 10)]
SCALE = 1000


def die_polygon(config):
    text = open(config).read()
    match = re.search(r"^export DIE_AREA\s*=\s*(.+)$", text, re.M)
    if not match:
        sys.exit(f"lef_outline: no DIE_AREA in {config}")
    values = [round(float(value) * SCALE) for value in match.group(1).split()]
    return list(zip(values[0::2], values[1::2]))


def polygon_rects(points):
    """Horizontal slabs of a rectilinear polygon, slabs with equal spans merged."""
    edges = [(a, b) for a, b in zip(points, points[1:] + points[:1]) if a[0] == b[0]]
    levels = sorted({y for _, y in points})
    slabs = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if min(a[1], b[1]) < middle < max(a[1], b[1]))
        spans = list(zip(crossings[0::2], crossings[1::2]))
        if slabs and slabs[-1][1] == low and slabs[-1][2] == spans:
            slabs[-1][1] = high
        else:
            slabs.append([low, high, spans])
    return [(x1, low, x2, high) for low, high, spans in slabs for x1, x2 in spans]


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
        middle_low, middle_high = max(y1, hy1), min(y2, hy2)
        if x1 < hx1:
            result.append((x1, middle_low, hx1, middle_high))
        if hx2 < x2:
            result.append((hx2, middle_low, x2, middle_high))
    return result


def pin_shapes(lef):
    shapes = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.M | re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                box = tuple(round(float(value) * SCALE) for value in words[1:5])
                shapes.setdefault(layer, []).append(box)
    return shapes


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: lef_outline.py ABSTRACT_LEF CONFIG_MK OUTPUT_LEF")
    abstract, config, output = sys.argv[1:]
    lef = open(abstract).read()

    points = die_polygon(config)
    outline = polygon_rects(points)
    shapes = pin_shapes(lef)

    # write_abstract_lef obstructs the whole bounding box on every layer, notch
    # included, so its OBS section is replaced by the L less the pin shapes.
    obstruction = ["  OBS"]
    for layer in ROUTING_LAYERS:
        rects = outline
        for hole in shapes.get(layer, []):
            rects = subtract(rects, hole)
        obstruction.append(f"    LAYER {layer} ;")
        for rect in sorted(rects, key=lambda rect: (rect[1], rect[0])):
            obstruction.append("      RECT " + " ".join(f"{value / SCALE:g}" for value in rect) + " ;")
    obstruction.append("  END")

    section = re.compile(r"^  OBS\n.*?^  END$", re.M | re.S)
    if len(section.findall(lef)) != 1:
        sys.exit(f"lef_outline: {abstract} has no single OBS section")
    lef = section.sub(lambda match: "\n".join(obstruction), lef)

    corners = "  ".join(f"({x / SCALE:g}, {y / SCALE:g})" for x, y in points)
    header = (
        "# " + "=" * 76 + "\n"
        "# rupa.lef    Abstract of the hard macro rupa\n"
        "# " + "=" * 76 + "\n\n"
        "# Written by flow/views.tcl and scripts/lef_outline.py. SIZE gives the\n"
        "# bounding box. The block is the L with the corners below (um), and every\n"
        "# routing layer is obstructed over the L alone, so the notch is free.\n"
        f"#   {corners}\n\n"
    )
    with open(output, "w") as handle:
        handle.write(header + lef)


if __name__ == "__main__":
    main()
