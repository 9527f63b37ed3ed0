#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py    Count the hold buffers of a database by what they feed
# ============================================================================
"""openroad -python -exit scripts/hold_buffers.py DATABASE

Lists the buffers that the resizer's hold repair inserted (instances named
hold<N>, inside a module's hierarchy or at the top), their cell masters and area, and the pins at the end of each chain
of them, by kind: the scan input of a scan flip-flop, a flip-flop's data
input, an SRAM macro pin, an output port, or another pin. Exits 1 when the
database cannot be read.
"""

import re
import sys
from collections import Counter

import odb
from openroad import Design, Tech

if len(sys.argv) != 2:
    sys.exit("usage: openroad -python -exit scripts/hold_buffers.py DATABASE")

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
if block is None:
    sys.exit(f"hold_buffers: no block in {sys.argv[1]}")

dbu = block.getDbUnitsPerMicron()
hold_name = re.compile(r"(^|/)hold\d+$")


def is_hold(inst):
    return hold_name.search(inst.getName()) is not None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def kind_of(iterm):
    inst = iterm.getInst()
    master = inst.getMaster()
    pin = iterm.getMTerm().getName()
    name = master.getName()
    if master.isBlock():
        return "SRAM macro pin"
    if name.startswith("SDF"):
        return "scan input (SI)" if pin == "SI" else f"scan flip-flop {pin}"
    if name.startswith("DFF"):
        return f"flip-flop {pin}"
    family = re.sub(r"_ASAP7_75t_\w+$", "", name)
    # An inverter or buffer of the scan path (the chains invert at SDFH's QN)
    if family.startswith(("INV", "BUF")):
        net = output_net(inst)
        sinks = [sink for sink in net.getITerms() if sink.isInputSignal()] if net else []
        if sinks and all(sink.getMTerm().getName() == "SI"
                         and sink.getInst().getMaster().getName().startswith("SDF") for sink in sinks):
            return f"scan input (SI) through {family}"
    return "other cell: " + family


holds = [inst for inst in block.getInsts() if is_hold(inst)]
masters = Counter(inst.getMaster().getName() for inst in holds)
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in holds) / dbu / dbu
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()
                and not inst.getMaster().getName().startswith("TAPCELL")) / dbu / dbu

# Ends of the chains: a hold buffer whose input is not driven by another one
# starts a chain; follow it to the pins it feeds that are not hold buffers.
ends = Counter()
chain_lengths = Counter()
for inst in holds:
    driver_is_hold = False
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            for other in iterm.getNet().getITerms():
                if other.isOutputSignal() and is_hold(other.getInst()):
                    driver_is_hold = True
    if driver_is_hold:
        continue
    length = 0
    frontier = [inst]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        length += 1
        net = output_net(current)
        if net is None:
            continue
        for sink in net.getITerms():
            if not sink.isInputSignal():
                continue
            if is_hold(sink.getInst()):
                frontier.append(sink.getInst())
            else:
                ends[kind_of(sink)] += 1
        for bterm in net.getBTerms():
            ends["output port"] += 1
    chain_lengths[length] += 1

print(f"database            {sys.argv[1]}")
print(f"hold buffers        {len(holds)}")
print(f"area               {area:10.2f} um2 ({100.0 * area / cell_area:.2f}% of {cell_area:.2f} um2 of standard cells)")
for name, count in masters.most_common():
    print(f"  {name:28s} {count:6d}")
print(f"chains              {sum(chain_lengths.values())}")
for length in sorted(chain_lengths):
    print(f"  of {length:2d} buffer(s)       {chain_lengths[length]:6d}")
print("pins fed at the chain ends")
for name, count in ends.most_common():
    print(f"  {name:28s} {count:6d}")
