#!/usr/bin/env python3
# Leave the D input of one flop open in a netlist copy
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
from netlist import Netlist, plain_name, rewire  # noqa: E402

source, target, start = sys.argv[1:4]
netlist = Netlist(source)


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


# Find the flop behind an output port through buffers and inverters, or take the flop by name
flop = None
if start in netlist.drivers:
    net = start
    for _ in range(64):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            break
        name, pin = drivers[0]
        if name == "=":
            net = pin
            continue
        cell, pins = netlist.cells[name]
        if is_flop(cell):
            flop = name
            break
        if not cell.startswith(("BUF", "INV", "HB")):
            break
        net = pins["A"]
else:
    matches = [name for name, (cell, _) in netlist.cells.items()
               if is_flop(cell) and plain_name(name).startswith(start)]
    if len(matches) == 1:
        flop = matches[0]
if flop is None:
    sys.exit(f"doctor: no single flop found for {start}")

cell, pins = netlist.cells[flop]
text = rewire(open(source).read(), cell, flop, "D", "")
with open(target, "w") as output:
    output.write(text)
print(f"doctor: left D of {plain_name(flop)} ({cell}) open, for {start}")
