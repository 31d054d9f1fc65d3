#!/usr/bin/env python3
# Damage the scan chains of a netlist copy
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


# Swap the scan inputs of two flops on different chains
if damage == "swap":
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
