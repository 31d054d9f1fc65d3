#!/usr/bin/env python3
# Damage the scan chains of a netlist copy
import os
import re
import sys

from netlist import Netlist, plain_name, rewire
from scan_shift import trace

source, damage, target = sys.argv[1:4]
netlist = Netlist(source)
text = open(source).read()
chains = [trace(netlist, index) for index in range(16)]


def flop(index, position):
    name = chains[index]["flops"][position]
    return name, netlist.cells[name][0], netlist.cells[name][1]


# Drive a logic net from an unused spare flop, which stays on no chain
# The net is the D input of a flop on a chain, driven by a logic gate and read by no scan input, so
# that the chains still shift and only the spare gives the damage away.
if damage == "spare":
    prefix = os.environ.get("SPARE_PREFIX", "spare_")
    traced = {name for chain in chains for name in chain["flops"]}
    spares = [name for name, (cell, pins) in sorted(netlist.cells.items())
              if cell.startswith("SDF") and plain_name(name).startswith(prefix)
              and name not in traced and not pins.get("QN")]
    logic = None
    for name in chains[3]["flops"]:
        net = netlist.cells[name][1].get("D")
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "=":
            continue
        cell = netlist.cells[drivers[0][0]][0]
        if cell.startswith(("BUF", "HB", "INV", "SDF", "DFF", "TIE")):
            continue
        if all(pin != "SI" for _, pin in netlist.loads.get(net, [])):
            logic = net
            break
    if not spares or logic is None:
        sys.exit(f"doctor: {len(spares)} unused spare flops named {prefix}*, logic net {logic}")
    name = spares[0]
    cell = netlist.cells[name][0]
    start = re.search(re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\(", text)
    net = logic + " " if logic.startswith("\\") else logic
    text = text[:start.end()] + f".QN({net})," + text[start.end():]
    print(f"doctor: QN of spare flop {plain_name(name)} drives {plain_name(logic)}, the D net of a flop on chain 3")

# Swap the scan inputs of two flops on different chains
elif damage == "swap":
    first, first_cell, first_pins = flop(2, 100)
    second, second_cell, second_pins = flop(5, 200)
    text = rewire(text, first_cell, first, "SI", second_pins["SI"])
    text = rewire(text, second_cell, second, "SI", first_pins["SI"])
    print(f"doctor: swapped SI of {plain_name(first)} (chain 2, flop 101) and {plain_name(second)} (chain 5, flop 201)")

# Hold one flop out of shift, so that it loads D instead of SI
elif damage == "enable":
    name, cell, pins = flop(7, 50)
    text = rewire(text, cell, name, "SE", "1'b0")
    print(f"doctor: tied SE of {plain_name(name)} (chain 7, flop 51) low")

# Cut one chain by leaving a scan input open
elif damage == "cut":
    name, cell, pins = flop(11, 300)
    text = rewire(text, cell, name, "SI", "")
    print(f"doctor: left SI of {plain_name(name)} (chain 11, flop 301) open")

else:
    sys.exit(f"doctor: unknown damage {damage}")

with open(target, "w") as output:
    output.write(text)
