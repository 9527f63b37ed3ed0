# ==============================================================================
# network_route.py    Routed length of the buffer network's nets
# ==============================================================================
# Run in OpenROAD's Python:
#   openroad -python -exit scripts/network_route.py build/rupa/final.odb

import argparse
import sys

from openroad import Design, Tech

NETWORK = "u_fft/u_network/"

parser = argparse.ArgumentParser(prog="network_route.py")
parser.add_argument("database", help="routed OpenROAD database")
parser.add_argument("--top", type=int, default=10, help="nets to list")
options = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(options.database)
block = design.getBlock()
units = block.getDbUnitsPerMicron()

# Nets with a pin on a network cell, so the macros' pins count with them
lengths = []
unrouted = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    if not any(iterm.getInst().getName().startswith(NETWORK) for iterm in net.getITerms()):
        continue
    wire = net.getWire()
    if wire is None:
        unrouted.append(net.getName())
        continue
    lengths.append((wire.getLength() / units, net.getName(), len(net.getITerms())))

print(f"database {options.database}")
if not lengths:
    print("network route: FAIL, no routed net on a network cell")
    sys.exit(1)

lengths.sort(reverse=True)
print(f"{len(lengths):,} routed network nets, {sum(length for length, _, _ in lengths):,.0f} um in all")
print()
print(f"{'Net':<60}{'Pins':>6}{'Length (um)':>14}")
for length, name, pins in lengths[:options.top]:
    print(f"{name:<60}{pins:>6}{length:>14.1f}")
print()
if unrouted:
    print(f"network route: FAIL, {len(unrouted)} network nets without wires, such as {', '.join(unrouted[:3])}")
    sys.exit(1)
print(f"network route: longest routed net {lengths[0][1]}, {lengths[0][0]:.1f} um")
