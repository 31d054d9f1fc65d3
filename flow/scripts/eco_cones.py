#!/usr/bin/env python3
# Functional ECO plan from the frozen and the patched synthesis
#
# Registers that the patch may change are found on fine-grained netlists of both RTL versions, taken
# before any optimization: each net is keyed by its gate and the keys of the gate's inputs, down to
# registers, memories, clock gates, ports and constants, and a register whose input keys differ may
# have changed. The mapped netlists cannot serve for this, since mapping a patched design moves gates
# all over it. Each such register's next state is then compared on the mapped netlists, over random
# patterns first and, where those agree, by ABC's equivalence check, and one that is equal is left alone.
#
# The cones of new and changed registers are copied from the patched mapped netlist. A net of the cone
# that ABC proves equal to a net that the routed database still carries is taken from the database
# instead of being copied. Random patterns only pick the candidates, since a patched decode can differ
# from the old one in a single address.

import argparse
import itertools
import json
import os
import subprocess
import tempfile
import random
import re
import sys
import time

SEQUENTIAL = re.compile(r"^(\$_(S?DFF|DFFE|SDFFE|SDFFCE|ALDFF|DLATCH|SR)|DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")
INTERNAL_OUTPUTS = {"Y", "Q"}
PATTERNS = 65536
EXHAUSTIVE_LEAVES = 20


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_key(name):
    # Synthesis appends the register's cell type, which a patch can change without changing the register
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                window = body[pin.end():pin.end() + 3000]
                stop = re.search(r"\n\s*(pin|bus)\s*\(", window)
                if stop:
                    window = window[:stop.start()]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", window)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", window)
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells.setdefault(match.group(1), pins)
    return cells


def python_expression(function):
    text = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text).strip()


class Netlist:
    def __init__(self, path, liberty):
        started = time.time()
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        with open(path) as handle:
            text = handle.read()
        body = text[text.find(");", text.find("module ")) + 2:]
        for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", body, re.M):
            bits = [name] if not high else [f"{name}[{i}]" for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        for statement in body.split(";"):
            match = re.match(r"\s*(\\\S+|[A-Za-z_$][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not match or match.group(1) in ("input", "output", "wire", "assign", "module", "endmodule"):
                continue
            cell = clean(match.group(1))
            name = clean(match.group(2))
            connections = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", match.group(3)) if net.strip()}
            if cell.startswith("$"):
                outputs = INTERNAL_OUTPUTS
            elif cell in liberty:
                outputs = {p for p, (d, _) in liberty[cell].items() if d == "output"}
            else:
                sys.exit(f"eco_cones: no Liberty view gives the pins of {cell} ({name} in {path})")
            self.cells[name] = (cell, connections, outputs)
            for pin, net in connections.items():
                if pin in outputs:
                    if net in self.driver:
                        sys.exit(f"eco_cones: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.keys = {}
        self.support_cache = {}
        print(f"eco_cones: {path}: {len(self.cells)} cells, read in {time.time() - started:.0f} s")

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def input_pins(self, name):
        cell, connections, outputs = self.cells[name]
        return {p: n for p, n in connections.items() if p not in outputs}

    def leaf(self, net):
        if re.fullmatch(r"1'[bh][01]", net):
            return "C" + net[-1]
        if net not in self.driver:
            return ("P" if net in self.inputs else "U") + net
        owner, pin = self.driver[net]
        if self.sequential(owner):
            return f"R{register_key(owner)}/{pin}"
        return None

    def order(self, nets):
        # Yield the driving gates of the given nets' cones, inputs first
        done = set()
        result = []
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if self.leaf(net) is not None:
                    done.add(net)
                    continue
                owner, _ = self.driver[net]
                if expanded:
                    done.add(net)
                    result.append(net)
                    continue
                stack.append((net, True))
                for input_net in self.input_pins(owner).values():
                    if input_net not in done:
                        stack.append((input_net, False))
        return result

    def structural_keys(self):
        for net in self.order(list(self.driver)):
            owner, pin = self.driver[net]
            cell, connections, outputs = self.cells[owner]
            inputs = sorted(self.input_pins(owner).items())
            self.keys[net] = cell + "/" + pin + "(" + ",".join(f"{p}={self.key(n)}" for p, n in inputs) + ")"
            self.keys[net] = str(hash(self.keys[net]))

    def key(self, net):
        leaf = self.leaf(net)
        return leaf if leaf is not None else self.keys[net]

    def support(self, net, cache):
        if net in cache:
            return cache[net]
        for current in self.order([net]) + [net]:
            if current in cache:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                cache[current] = frozenset([leaf]) if leaf[0] != "C" else frozenset()
                continue
            owner, _ = self.driver[current]
            result = set()
            for input_net in self.input_pins(owner).values():
                if input_net not in cache:
                    leaf = self.leaf(input_net)
                    cache[input_net] = frozenset([leaf]) if leaf is not None and leaf[0] != "C" else frozenset()
                result |= cache[input_net]
            cache[current] = frozenset(result)
        return cache[net]

    def simulate(self, liberty, leaf_value, width, nets=None):
        values = {}
        mask = (1 << width) - 1
        for net in self.order(list(self.driver) if nets is None else nets):
            owner, pin = self.driver[net]
            cell, connections, outputs = self.cells[owner]
            code = FUNCTIONS.get((cell, pin))
            if code is None:
                function = liberty[cell][pin][1]
                if function is None:
                    sys.exit(f"eco_cones: {cell}/{pin} has no function")
                code = FUNCTIONS[(cell, pin)] = compile(python_expression(function), cell, "eval")
            v = {}
            for input_pin, (direction, _) in liberty[cell].items():
                if direction == "input":
                    v[input_pin] = 0
            for input_pin, input_net in self.input_pins(owner).items():
                leaf = self.leaf(input_net)
                v[input_pin] = leaf_value(leaf) if leaf is not None else values[input_net]
            values[net] = eval(code) & mask
        return values


FUNCTIONS = {}
PROVED = set()


def value_of(netlist, net, values, leaf_value):
    leaf = netlist.leaf(net)
    return leaf_value(leaf) if leaf is not None else values[net]


SOP = {}


def cover(liberty, cell, pin):
    # Write a gate's function as the rows of a BLIF cover
    if (cell, pin) not in SOP:
        inputs = sorted(p for p, (d, _) in liberty[cell].items() if d == "input")
        code = FUNCTIONS.get((cell, pin)) or compile(python_expression(liberty[cell][pin][1]), cell, "eval")
        FUNCTIONS[(cell, pin)] = code
        rows = []
        for bits in itertools.product((0, 1), repeat=len(inputs)):
            v = dict(zip(inputs, bits))
            if eval(code) & 1:
                rows.append("".join(str(b) for b in bits) + " 1")
        SOP[(cell, pin)] = (inputs, rows)
    return SOP[(cell, pin)]


def write_cone(netlist, liberty, net, leaves, path):
    names = {}
    lines = []

    def name_of(current):
        leaf = netlist.leaf(current)
        if leaf is not None:
            if leaf in ("C0", "C1"):
                return leaf
            return leaves[leaf]
        return names.setdefault(current, f"n{len(names)}")

    for current in netlist.order([net]):
        owner, pin = netlist.driver[current]
        cell = netlist.cells[owner][0]
        inputs, rows = cover(liberty, cell, pin)
        connections = netlist.input_pins(owner)
        operands = [name_of(connections[p]) if p in connections else "C0" for p in inputs]
        lines.append(".names " + " ".join(operands + [name_of(current)]))
        lines.extend(rows)
    with open(path, "w") as handle:
        handle.write(".model cone\n")
        if leaves:
            handle.write(".inputs " + " ".join(leaves[k] for k in sorted(leaves, key=lambda k: leaves[k])) + "\n")
        handle.write(".outputs out\n.names C0\n.names C1\n1\n")
        handle.write("\n".join(lines) + "\n")
        handle.write(f".names {name_of(net)} out\n1 1\n.end\n")


def proved_equal(pairs, liberty, work):
    # Prove pairs of nets equal with ABC, one cec each, in one run
    if not pairs:
        return []
    commands = []
    for index, (first, first_net, second, second_net) in enumerate(pairs):
        support = sorted(first.support(first_net, first.support_cache) | second.support(second_net, second.support_cache))
        leaves = {leaf: f"l{i}" for i, leaf in enumerate(support)}
        a = os.path.join(work, f"pair{index}_a.blif")
        b = os.path.join(work, f"pair{index}_b.blif")
        write_cone(first, liberty, first_net, leaves, a)
        write_cone(second, liberty, second_net, leaves, b)
        commands.append(f"cec {a} {b}")
    script = os.path.join(work, "cec.abc")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    result = subprocess.run(["yosys-abc", "-f", script], capture_output=True, text=True, timeout=3600)
    verdicts = [("are equivalent" in line) for line in result.stdout.splitlines() if line.startswith("Networks are")]
    if len(verdicts) != len(pairs):
        sys.exit(f"eco_cones: ABC gave {len(verdicts)} verdicts for {len(pairs)} pairs, see {script}")
    return verdicts


def main():
    parser = argparse.ArgumentParser(description="plan a functional ECO from the frozen and the patched synthesis")
    parser.add_argument("--base-fine", required=True)
    parser.add_argument("--patched-fine", required=True)
    parser.add_argument("--base", required=True, help="mapped netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="mapped netlist of the patched RTL")
    parser.add_argument("--routed-nets", required=True, help="names of the routed database's driven signal nets")
    parser.add_argument("--routed-registers", required=True, help="register, pin and net of every routed register output")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--plan", required=True, help="JSON plan to write")
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)

    # Find changed and new registers on the fine netlists
    base_fine = Netlist(arguments.base_fine, liberty)
    patched_fine = Netlist(arguments.patched_fine, liberty)
    base_fine.structural_keys()
    patched_fine.structural_keys()
    base_fine_registers = {register_key(n): n for n in base_fine.cells if base_fine.sequential(n)}
    changed = {}
    new = set()
    for name in sorted(patched_fine.cells):
        if not patched_fine.sequential(name):
            continue
        key = register_key(name)
        if key not in base_fine_registers:
            new.add(key)
            continue
        base_inputs = base_fine.input_pins(base_fine_registers[key])
        for pin, net in sorted(patched_fine.input_pins(name).items()):
            if pin not in base_inputs or base_fine.key(base_inputs[pin]) != patched_fine.key(net):
                changed.setdefault(key, []).append(pin)
    for port in sorted(patched_fine.outputs):
        if port in base_fine.outputs and base_fine.key(port) != patched_fine.key(port):
            sys.exit(f"eco_cones: output port {port} changes, which this ECO does not handle")
    print(f"eco_cones: fine netlists give {len(new)} new registers and {len(changed)} that may change")

    # Simulate both mapped netlists on the same random values of registers and ports
    base = Netlist(arguments.base, liberty)
    patched = Netlist(arguments.patched, liberty)
    generator = random.Random(1)
    leaf_values = {}

    def leaf_value(leaf):
        if leaf not in leaf_values:
            if leaf.startswith("C"):
                leaf_values[leaf] = (1 << PATTERNS) - 1 if leaf == "C1" else 0
            else:
                leaf_values[leaf] = generator.getrandbits(PATTERNS)
        return leaf_values[leaf]

    started = time.time()
    base_values = base.simulate(liberty, leaf_value, PATTERNS)
    patched_values = patched.simulate(liberty, leaf_value, PATTERNS)
    print(f"eco_cones: {PATTERNS} random patterns simulated in {time.time() - started:.0f} s")

    # Keep only the registers whose next state really differs
    base_registers = {register_key(n): n for n in base.cells if base.sequential(n)}
    patched_registers = {register_key(n): n for n in patched.cells if patched.sequential(n)}
    work = tempfile.mkdtemp(prefix="eco_cones_")
    really_changed = {}
    candidates = []
    for key in sorted(changed):
        if key not in base_registers or key not in patched_registers:
            sys.exit(f"eco_cones: register {key} is missing from a mapped netlist")
        base_name = base_registers[key]
        patched_name = patched_registers[key]
        flop = base.cells[base_name][0].startswith(("DFF", "SDF"))
        for pin in (["D"] if flop else changed[key]):
            base_net = base.input_pins(base_name)[pin]
            patched_net = patched.input_pins(patched_name)[pin]
            if value_of(base, base_net, base_values, leaf_value) != value_of(patched, patched_net, patched_values, leaf_value):
                really_changed.setdefault(key, []).append(pin)
            else:
                candidates.append((key, pin, base_net, patched_net))
    verdicts = proved_equal([(base, b, patched, p) for _, _, b, p in candidates], liberty, work)
    for (key, pin, _, _), equal in zip(candidates, verdicts):
        if not equal:
            really_changed.setdefault(key, []).append(pin)
            print(f"eco_cones: {key} {pin} differs, though not on the random patterns")
    print(f"eco_cones: of {len(changed)} registers that may change, {len(really_changed)} do; "
          f"{sum(verdicts)} pins that the random patterns found equal are proved equal")
    changed = really_changed
    for key in sorted(changed):
        print(f"eco_cones: changed {key} at {','.join(changed[key])}")

    # Index the nets that the routed database still carries by their values
    # The database escapes brackets inside names; the plan keeps its spelling
    unescape = lambda name: name.replace("\\[", "[").replace("\\]", "]")
    with open(arguments.routed_nets) as handle:
        routed_nets = {unescape(name): name for name in handle.read().split()}
    routed_registers = {}
    routed_inputs = {}
    with open(arguments.routed_registers) as handle:
        for line in handle:
            register, pin, direction, net = line.split()
            if direction == "output":
                routed_registers[(register_key(unescape(register)), pin)] = (register, net)
            else:
                routed_inputs[(register, pin)] = net
    by_value = {}
    for net, value in base_values.items():
        if net in routed_nets:
            by_value.setdefault(value, net)

    # Copy the cones of new and changed registers, reusing routed nets proved equal
    # Each round takes every candidate of equal values on trust, proves them, and starts again without
    # those that fail.
    prefix = arguments.prefix
    refused = set()

    def new_name(name):
        return prefix + re.sub(r"[^\w]", "_", name)

    def plan_round():
        plan_cells = {}
        plan_nets = {}
        trusted = {}

        def build(net):
            if net in plan_nets:
                return plan_nets[net]
            leaf = patched.leaf(net)
            if leaf is not None:
                if leaf[0] in "CPU":
                    sys.exit(f"eco_cones: {net} ({leaf}) feeds a changed cone, which this ECO does not handle")
                register, pin = leaf[1:].rsplit("/", 1)
                if (register, pin) in routed_registers and register not in new:
                    plan_nets[net] = routed_registers[(register, pin)][1]
                else:
                    plan_nets[net] = new_name(net) + "_net"
                return plan_nets[net]
            value = patched_values[net]
            if value in by_value and (net, by_value[value]) not in refused:
                plan_nets[net] = routed_nets[by_value[value]]
                trusted[net] = by_value[value]
                return plan_nets[net]
            owner, pin = patched.driver[net]
            plan_nets[net] = new_name(net) + "_net"
            pins = {p: build(n) for p, n in sorted(patched.input_pins(owner).items())}
            pins[pin] = plan_nets[net]
            plan_cells[new_name(owner)] = {"master": patched.cells[owner][0], "pins": pins}
            return plan_nets[net]

        rewire = []
        for key in sorted(changed):
            name = patched_registers[key]
            inputs = patched.input_pins(name)
            output = routed_registers.get((key, "QN")) or routed_registers.get((key, "Q")) or routed_registers.get((key, "GCLK"))
            if output is None:
                sys.exit(f"eco_cones: changed register {key} is not in the routed database")
            for pin in changed[key]:
                if pin == "CLK":
                    sys.exit(f"eco_cones: the clock of {name} changes, which this ECO does not handle")
                net = build(inputs[pin])
                if routed_inputs.get((output[0], pin)) != net:
                    rewire.append({"inst": output[0], "pin": pin, "net": net})
        registers = []
        for key in sorted(new):
            name = patched_registers.get(key)
            if name is None:
                sys.exit(f"eco_cones: new register {key} is not in the patched mapped netlist")
            cell, connections, outputs = patched.cells[name]
            pins = {pin: build(net) for pin, net in sorted(connections.items()) if pin != "CLK"}
            clock = connections.get("CLK")
            siblings = sorted({routed_registers[(register_key(n), "QN")][0] for n, p in patched.loads.get(clock, [])
                               if p == "CLK" and register_key(n) not in new and (register_key(n), "QN") in routed_registers})
            if not siblings:
                sys.exit(f"eco_cones: no routed register shares the clock {clock} of {name}")
            # Spell brackets as the database does in every name that it read from a netlist
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            registers.append({"name": escaped, "master": cell, "pins": pins, "clock": clock, "siblings": siblings})
        return plan_cells, registers, rewire, trusted

    for round_number in range(1, 21):
        plan_cells, registers, rewire, trusted = plan_round()
        unproved = [(net, routed) for net, routed in trusted.items() if (net, routed) not in PROVED]
        verdicts = proved_equal([(patched, net, base, routed) for net, routed in unproved], liberty, work)
        failed = [pair for pair, equal in zip(unproved, verdicts) if not equal]
        PROVED.update(pair for pair, equal in zip(unproved, verdicts) if equal)
        print(f"eco_cones: round {round_number}: {len(plan_cells)} gates, {len(trusted)} routed nets reused, "
              f"{len(unproved)} proved now, {len(failed)} refused")
        if not failed:
            break
        refused.update(failed)
    else:
        sys.exit("eco_cones: reuse did not settle in 20 rounds")

    plan = {
        "cells": plan_cells,
        "registers": registers,
        "rewire": rewire,
        "reused_nets": sorted(set(trusted.values())),
        "changed_registers": sorted(changed),
        "new_registers": sorted(new),
    }
    with open(arguments.plan, "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    print(f"eco_cones: {len(plan_cells)} gates and {len(registers)} registers to add, {len(rewire)} register pins "
          f"to move, {len(set(trusted.values()))} routed nets reused, plan in {arguments.plan}")


if __name__ == "__main__":
    main()
