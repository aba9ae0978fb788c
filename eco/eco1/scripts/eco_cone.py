#!/usr/bin/env python3
"""Functional ECO cones: the gates that feed the changed and the added
registers in the netlist of the changed RTL.

Cones end at register, clock gate and macro outputs and at ports, which
keep their names in both netlists. Registers that only the new netlist has
are added. The script writes the edits as Tcl lists for the layout's ECO
step, and a short report.
"""

import argparse
import hashlib
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)


def fail(message):
    sys.exit(f"eco_cone: {message}")


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_lef_pins(paths):
    """Direction of every pin of every macro in the LEF files."""
    pins = {}
    classes = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = {}
            elif master and words[0] == "CLASS" and pin is None:
                classes.setdefault(master, words[1])
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                pins[master][pin] = words[1]
            elif master and pin and words[:2] == ["END", pin]:
                pin = None
            elif master and words[:2] == ["END", master]:
                master = None
    return pins, classes


class Netlist:
    def __init__(self, path, lef_pins):
        text = open(path).read()
        header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
        if not header:
            fail(f"{path}: no module")
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(text):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        self.driver = {}
        self.loads = {}
        body = text[header.end():]
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            if master not in lef_pins:
                fail(f"{path}: no LEF view of {master} ({plain(name)})")
            pins = {}
            bits = []
            for pin, net in CONNECTION.findall(connections):
                if net is None or not net.strip():
                    continue
                if net.startswith("{"):
                    # A bus, most significant bit first
                    parts = [part for part in net.strip("{} ").split(",")]
                    width = len(parts)
                    bits.extend((f"{pin}[{width - 1 - index}]", part) for index, part in enumerate(parts))
                else:
                    bits.append((pin, net))
            for pin, net in bits:
                net = plain(net)
                if "'" in net:
                    fail(f"{path}: constant {net} on {plain(name)}/{pin}")
                pins[pin] = net
                direction = lef_pins[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (plain(name), pin)
                else:
                    self.loads.setdefault(net, []).append((plain(name), pin))
            self.cells[plain(name)] = (master, pins)
        if not self.cells:
            fail(f"{path}: no cells")


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_leaf_cell(master, classes):
    """Cells whose outputs bound a cone: registers, clock gates and macros."""
    return is_register(master) or master.startswith("ICG") or classes.get(master) == "BLOCK"


def cone_signatures(netlist, classes, lef_pins):
    """A structural hash of the cone behind every net, memoised."""
    memo = {}

    def signature(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                if netlist.ports.get(current) == "input":
                    memo[current] = "port:" + current
                    stack.pop()
                    continue
                fail(f"net {current} has no driver")
            name, pin = source
            master, pins = netlist.cells[name]
            if is_leaf_cell(master, classes):
                memo[current] = f"out:{name}/{pin}"
                stack.pop()
                continue
            inputs = sorted(p for p in pins if lef_pins[master][p] != "OUTPUT")
            waiting = [pins[p] for p in inputs if pins[p] not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            text = master + ":" + pin + "(" + ",".join(f"{p}={memo[pins[p]]}" for p in inputs) + ")"
            memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    return signature


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", required=True, help="file of changed registers: RTL name, first bit, last bit")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef_pins, classes = read_lef_pins(args.lef)
    old = Netlist(args.old, lef_pins)
    new = Netlist(args.new, lef_pins)
    if old.ports != new.ports:
        fail("the netlists have different ports")

    old_registers = {name for name, (master, _) in old.cells.items() if is_register(master)}
    new_registers = {name for name, (master, _) in new.cells.items() if is_register(master)}
    lost = sorted(old_registers - new_registers)
    if lost:
        fail(f"{len(lost)} registers of the layout are gone in the new netlist, such as {lost[0]}")
    for name in old.cells:
        master = old.cells[name][0]
        if (master.startswith("ICG") or classes.get(master) == "BLOCK") and name not in new.cells:
            fail(f"{name} is gone in the new netlist")

    # Registers whose next state the change reaches, as BASE FIRST LAST bit
    # ranges. Both synthesis runs optimise the whole block, so the cones
    # differ in structure far beyond the change and cannot tell it.
    signature = cone_signatures(new, classes, lef_pins)
    ranges = []
    for line in open(args.changed):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3 or not words[1].isdigit() or not words[2].isdigit():
            fail(f"{args.changed}: cannot read '{line.strip()}'")
        ranges.append(words)
    if not ranges:
        fail(f"{args.changed} names no register")
    changed = []
    for base, first, last in ranges:
        for bit in range(int(first), int(last) + 1):
            found = [name for name in old_registers if name.startswith(f"{base}[{bit}]$")]
            if len(found) != 1:
                fail(f"{len(found)} registers of the layout match {base}[{bit}]")
            changed.append(found[0])
    old_signature = cone_signatures(old, classes, lef_pins)
    for name in changed:
        if old_signature(old.cells[name][1]["CLK"]) != signature(new.cells[name][1]["CLK"]):
            fail(f"{name} has another clock in the new netlist")
    added = sorted(new_registers - old_registers)
    for name in added:
        if signature(new.cells[name][1]["CLK"]) != "port:clk":
            fail(f"new register {name} is not clocked by clk")
    if not changed and not added:
        fail("no register differs")

    # Gates behind the targets in the new netlist
    targets = changed + added
    gates = set()
    leaves = set()
    pending = [new.cells[name][1]["D"] for name in targets]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        source = new.driver.get(net)
        if source is None:
            leaves.add(("port", net))
            continue
        name, pin = source
        master, pins = new.cells[name]
        if is_leaf_cell(master, classes):
            leaves.add(("out", f"{name}/{pin}"))
            continue
        gates.add(name)
        pending.extend(pins[p] for p in pins if lef_pins[master][p] != "OUTPUT")

    def token(net):
        source = new.driver.get(net)
        if source is None:
            return f"port {net}"
        name, pin = source
        if name in gates:
            return f"net {args.prefix}{net}"
        if name in added:
            return f"net {args.prefix}{net}"
        return f"pin {tcl_word(name)} {pin}"

    with open(args.tcl, "w") as out:
        out.write(f"# Written by scripts/eco_cone.py from {args.old} and {args.new}; do not edit.\n")
        out.write("# eco_cells: {instance master}; eco_pins: {instance pin net}; eco_targets: {register pin net}\n")
        out.write("# A net is {net NAME} (a new net), {pin INSTANCE PIN} (the net on that pin) or {port NAME}.\n")
        out.write("set eco_cells {\n")
        for name in added:
            out.write(f"  {{{tcl_word(name)} {new.cells[name][0]}}}\n")
        for name in sorted(gates):
            out.write(f"  {{{tcl_word(args.prefix + name)} {new.cells[name][0]}}}\n")
        out.write("}\nset eco_pins {\n")
        for name in added:
            pins = new.cells[name][1]
            out.write(f"  {{{tcl_word(name)} D {{{token(pins['D'])}}}}}\n")
            out.write(f"  {{{tcl_word(name)} QN {{net {args.prefix}{pins['QN']}}}}}\n")
        for name in sorted(gates):
            master, pins = new.cells[name]
            for pin in sorted(pins):
                if lef_pins[master][pin] == "OUTPUT":
                    net = f"net {args.prefix}{pins[pin]}"
                else:
                    net = token(pins[pin])
                out.write(f"  {{{tcl_word(args.prefix + name)} {pin} {{{net}}}}}\n")
        out.write("}\nset eco_targets {\n")
        for name in changed:
            out.write(f"  {{{tcl_word(name)} D {{{token(new.cells[name][1]['D'])}}}}}\n")
        out.write("}\n")

    kinds = Counter(new.cells[name][0] for name in gates)
    with open(args.report, "w") as out:
        out.write(f"changed registers {len(changed)}\n")
        for name in changed:
            out.write(f"  changed {name}\n")
        out.write(f"added registers {len(added)}\n")
        for name in added:
            out.write(f"  added {name} {new.cells[name][0]}\n")
        out.write(f"cone gates {len(gates)}\n")
        for master, count in sorted(kinds.items()):
            out.write(f"  gate {master} {count}\n")
        out.write(f"cone leaves {len(leaves)}\n")
        for kind, name in sorted(leaves):
            out.write(f"  leaf {kind} {name}\n")
    print(f"eco_cone: {len(changed)} changed and {len(added)} added registers, "
          f"{len(gates)} gates in their cones, {len(leaves)} leaves")


if __name__ == "__main__":
    main()
