#!/usr/bin/env python3
# Scan chain tracing and shift judgement
import argparse
import json
import os
import random
import re
import sys

from netlist import Netlist, plain_name

CHAINS = 16
PORT = re.compile(r"^scan_out\[(\d+)\]$")
SPARE_INPUTS = ("D", "SE", "SI")


def follow(netlist, net):
    """Return the scan inputs and scan outputs that a net reaches through buffers and inverters."""
    flops, ports = [], []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        match = PORT.match(net)
        if match:
            ports.append((int(match.group(1)), inversions))
        for name, pin in netlist.loads.get(net, []):
            if name == "=":
                pending.append((pin, inversions))
                continue
            cell, pins = netlist.cells[name]
            if pin == "SI" and cell.startswith("SDF"):
                flops.append((name, inversions))
            elif cell.startswith(("BUF", "HB")) and pin == "A":
                pending.append((pins["Y"], inversions))
            elif cell.startswith("INV") and pin == "A":
                pending.append((pins["Y"], inversions + 1))
    return flops, ports


def clock_port(netlist, name):
    net = netlist.cells[name][1].get("CLK")
    for _ in range(256):
        if net is None:
            return "none"
        if net in ("core_clk", "rx_clk", "apb_clk"):
            return net
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return "none"
        driver, pin = drivers[0]
        if driver == "=":
            net = pin
            continue
        cell, pins = netlist.cells[driver]
        if cell.startswith("ICG"):
            net = pins.get("CLK")
        elif cell.startswith(("BUF", "HB", "INV")):
            net = pins.get("A")
        else:
            return "none"
    return "none"


def trace(netlist, index):
    chain = {"index": index, "flops": [], "inversions": 0, "problems": []}
    port = f"scan_out[{index}]"
    if len(netlist.drivers.get(port, [])) != 1:
        chain["problems"].append(f"{port} has {len(netlist.drivers.get(port, []))} drivers")
    net = f"scan_in[{index}]"
    inversions = 0
    on_chain = set()
    while True:
        flops, ports = follow(netlist, net)
        if len(flops) > 1:
            chain["problems"].append(f"forks into {len(flops)} scan inputs after {len(chain['flops'])} flops")
            break
        if flops and ports:
            chain["problems"].append(f"reaches scan_out[{ports[0][0]}] inside the chain")
        if flops:
            name, through = flops[0]
            if name in on_chain:
                chain["problems"].append(f"loops back to {plain_name(name)}")
                break
            on_chain.add(name)
            chain["flops"].append(name)
            inversions += through + 1
            net = netlist.cells[name][1].get("QN")
            if net is None:
                chain["problems"].append(f"{plain_name(name)} has no QN connection")
                break
            continue
        ends = [(port_index, through) for port_index, through in ports if port_index == index]
        if not ends:
            reached = ", ".join(f"scan_out[{port_index}]" for port_index, _ in ports) or "no scan output"
            chain["problems"].append(f"reaches {reached} after {len(chain['flops'])} flops")
        else:
            inversions += ends[0][1]
        break
    chain["length"] = len(chain["flops"])
    chain["inversions"] = inversions
    chain["parity"] = inversions % 2
    domains = sorted({clock_port(netlist, name) for name in chain["flops"]})
    chain["domain"] = ",".join(domains) if domains else "none"
    if len(domains) > 1:
        chain["problems"].append(f"spans clocks {chain['domain']}")
    chain["first"] = plain_name(chain["flops"][0]) if chain["flops"] else ""
    chain["last"] = plain_name(chain["flops"][-1]) if chain["flops"] else ""
    return chain


def tie_net(netlist, net):
    """Tell whether a net is a constant or is driven by a tie cell alone."""
    for _ in range(16):
        if net in ("1'b0", "1'b1"):
            return True
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return False
        name, pin = drivers[0]
        if name != "=":
            return netlist.cells[name][0].startswith(("TIEHI", "TIELO"))
        net = pin
    return False


def spare_problem(netlist, name, prefix):
    """Return why a flop on no chain is not an unused spare, or None if it is one."""
    if not plain_name(name).startswith(prefix):
        return "not a spare"
    pins = netlist.cells[name][1]
    output = pins.get("QN")
    if output:
        return f"spare with QN on {plain_name(output)}, {len(netlist.loads.get(output, []))} loads"
    for pin in SPARE_INPUTS:
        net = pins.get(pin)
        if not net:
            return f"spare with {pin} open"
        if not tie_net(netlist, net):
            return f"spare with {pin} on {plain_name(net)}, not a tie net"

    # Spare flops are sinks of the clock tree, so that a metal-only change needs no clock wire
    if clock_port(netlist, name) == "none":
        return f"spare with CLK on {plain_name(pins.get('CLK') or 'no net')}, no clock"
    return None


def read_report(path):
    planned = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("chain"):
        raise ValueError(f"{path} has no header line")
    for line in lines[1:]:
        if not line.strip():
            continue
        match = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s+(.*), (.*)$", line)
        if not match:
            raise ValueError(f"{path}: cannot read '{line}'")
        index, domain, flops, first, last = match.groups()
        planned[int(index)] = {"domain": domain, "length": int(flops),
                               "first": plain_name(first), "last": plain_name(last)}
    return planned


def patterns(lengths):
    """Walking one, walking zero and a pseudo-random stretch for every chain."""
    longest = max(lengths)
    streams = []
    for index in range(CHAINS):
        lead = 16 + index
        bits = [0] * lead + [1] + [0] * (longest + 16)
        bits += [1] * lead + [0] + [1] * (longest + 16)
        generator = random.Random(1000 + index)
        bits += [generator.randint(0, 1) for _ in range(2 * longest + 64)]
        streams.append(bits)
    return streams


def prepare(arguments):
    prefix = os.environ.get("SPARE_PREFIX", "spare_")
    source = "from SPARE_PREFIX" if "SPARE_PREFIX" in os.environ else "by default, SPARE_PREFIX unset"
    if not prefix:
        print("scan_shift: FAIL, SPARE_PREFIX is empty, so every flop would count as a spare")
        return 1
    print(f"scan_shift: spare flops are named {prefix}* ({source})")
    netlist = Netlist(arguments.netlist)
    if netlist.unparsed:
        print(f"scan_shift: FAIL, {len(netlist.unparsed)} netlist statements not understood, first: "
              f"{netlist.unparsed[0][:120]}")
        return 1
    scan_flops = sum(1 for cell, _ in netlist.cells.values() if cell.startswith("SDF"))
    print(f"scan_shift: {len(netlist.cells)} cells, {scan_flops} scan flops in {arguments.netlist}")
    chains = [trace(netlist, index) for index in range(CHAINS)]

    # Hold the traced chains to the stitching report
    if arguments.report:
        planned = read_report(arguments.report)
        if sorted(planned) != list(range(CHAINS)):
            print(f"scan_shift: {arguments.report} lists chains {sorted(planned)}")
            for chain in chains:
                if chain["index"] not in planned:
                    chain["problems"].append("not in the stitching report")
        for chain in chains:
            plan = planned.get(chain["index"])
            if plan is None:
                continue
            for key in ("length", "domain", "first", "last"):
                if plan[key] != chain[key]:
                    chain["problems"].append(f"{key} {chain[key]}, report {plan[key]}")
            if chain["parity"] != plan["length"] % 2:
                chain["problems"].append(f"parity {chain['parity']}, {plan['length']} inverting flops in the report")
    on_chains = sum(chain["length"] for chain in chains)
    print(f"scan_shift: traced {on_chains} of {scan_flops} scan flops on {CHAINS} chains")

    # Sort the unchained flops
    traced_names = {name for chain in chains for name in chain["flops"]}
    unused_spares = 0
    unchained = []
    for name, (cell, _) in sorted(netlist.cells.items()):
        if not cell.startswith("SDF") or name in traced_names:
            continue
        problem = spare_problem(netlist, name, prefix)
        if problem is None:
            unused_spares += 1
        else:
            unchained.append([plain_name(name), problem])
    print(f"scan_shift: {unused_spares} unused spare flops, on no chain as planned")
    for name, problem in unchained[:20]:
        print(f"scan_shift: on no chain: {name} ({problem})")
    if len(unchained) > 20:
        print(f"scan_shift: on no chain: {len(unchained) - 20} more")

    # Write one 16-bit word a cycle, chain 0 in the rightmost bit
    lengths = [max(chain["length"], 1) for chain in chains]
    streams = patterns(lengths)
    cycles = max(len(stream) for stream in streams) + max(lengths) + 2
    with open(arguments.stimulus, "w") as stimulus:
        for cycle in range(cycles):
            word = "".join(str(streams[index][cycle]) if cycle < len(streams[index]) else "0"
                           for index in reversed(range(CHAINS)))
            stimulus.write(word + "\n")
    with open(arguments.chains, "w") as output:
        json.dump({"chains": chains, "cycles": cycles, "scan_flops": scan_flops,
                   "on_chains": on_chains, "unused_spares": unused_spares, "unchained": unchained},
                  output, indent=1)
    print(f"scan_shift: {cycles} shift cycles written to {arguments.stimulus}")
    return 0


def mismatches(inputs, outputs, length, parity):
    count = 0
    checked = 0
    for cycle in range(length - 1, len(outputs)):
        source = cycle - length + 1
        if source >= len(inputs):
            break
        checked += 1
        if outputs[cycle] != str(inputs[source] ^ parity):
            count += 1
    return count, checked


def judge(arguments):
    with open(arguments.chains) as handle:
        traced = json.load(handle)
    with open(arguments.stimulus) as handle:
        words = handle.read().split()
    with open(arguments.response) as handle:
        responses = handle.read().split()
    if len(responses) != traced["cycles"] or any(len(word) != CHAINS for word in responses):
        print(f"scan_shift: FAIL, {len(responses)} response words for {traced['cycles']} cycles")
        return 1
    lengths = [max(chain["length"], 1) for chain in traced["chains"]]
    streams = patterns(lengths)

    print(f"scan_shift: {'chain':>5} {'domain':>8} {'length':>6} {'parity':>6} {'checked':>7} {'wrong':>5}  verdict")
    failed = 0
    for chain in traced["chains"]:
        index = chain["index"]
        inputs = [int(word[CHAINS - 1 - index]) for word in words][:len(streams[index])]
        outputs = [word[CHAINS - 1 - index] for word in responses]
        wrong, checked = mismatches(inputs, outputs, lengths[index], chain["parity"])
        problems = list(chain["problems"])
        if chain["length"] == 0:
            problems.append("no flop traced")
        if wrong > 0:
            unknown = sum(1 for bit in outputs[lengths[index] - 1:] if bit not in "01")
            fits = [(length, parity) for length in range(1, 2 * max(lengths) + 2) for parity in (0, 1)
                    if mismatches(inputs, outputs, length, parity)[0] == 0
                    and mismatches(inputs, outputs, length, parity)[1] > 0]
            behaviour = (f"shifts as length {fits[0][0]}, parity {fits[0][1]}" if fits
                         else "fits no length")
            problems.append(f"{wrong} bits wrong, {unknown} unknown, {behaviour}")
        verdict = "PASS" if not problems else "FAIL"
        if problems:
            failed += 1
        print(f"scan_shift: {index:>5} {chain['domain']:>8} {chain['length']:>6} {chain['parity']:>6} "
              f"{checked:>7} {wrong:>5}  {verdict}" + ("" if not problems else "  " + "; ".join(problems)))

    # Count the unchained flops but the unused spares
    spares = traced["unused_spares"]
    unchained = traced["scan_flops"] - traced["on_chains"] - spares
    print(f"scan_shift: {spares} unused spare flops, on no chain as planned")
    for name, problem in traced["unchained"][:20]:
        print(f"scan_shift: on no chain: {name} ({problem})")
    if failed or unchained or traced["unchained"]:
        print(f"scan_shift: FAIL, {failed} of {CHAINS} chains wrong, "
              f"{max(unchained, len(traced['unchained']))} scan flops on no chain")
        return 1
    print(f"scan_shift: PASS, {CHAINS} chains shift {traced['on_chains']} flops, {spares} unused spare flops left out")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("netlist")
    step.add_argument("--report")
    step.add_argument("--chains", required=True)
    step.add_argument("--stimulus", required=True)
    step = commands.add_parser("judge")
    step.add_argument("--chains", required=True)
    step.add_argument("--stimulus", required=True)
    step.add_argument("--response", required=True)
    arguments = parser.parse_args()
    return prepare(arguments) if arguments.command == "prepare" else judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
