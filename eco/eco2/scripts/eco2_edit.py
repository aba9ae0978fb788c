#!/usr/bin/env python3
"""Metal-only change of ECO 2, generated from the plan's gate and split tables."""

import argparse
import math
import re
import sys

TIE_NET = re.compile(r"^spare_g(\d+)_low$")


def fail(message):
    sys.exit(f"eco2_edit: FAIL: {message}")


def read_table(path, columns):
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path}: header {header}, expected {columns}")
        for number, line in enumerate(file, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path} line {number}: {len(fields)} fields, expected {len(columns)}")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def pin_pairs(text, where):
    pairs = []
    for item in text.split():
        if item.count("=") != 1:
            fail(f"{where}: '{item}' is not PIN=NET")
        pairs.append(tuple(item.split("=")))
    return pairs


# Netlist instances: name -> (master, {pin: net}), with the text span of each
def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);\n", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("input", "output", "wire", "module"):
            continue
        pins = dict(re.findall(r"\.(\w+)\((\\\S+ |[^()\s]+)\)", body))
        instances[name.lstrip("\\")] = (master, {pin: net.strip() for pin, net in pins.items()}, match.span())
    return text, instances


# Places of the start layout's cells, in microns
def read_places(path):
    places = {}
    units = 1000
    in_components = False
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not places:
        fail(f"{path}: no placed components")
    return places


def output_pins(library_paths):
    outputs = {}
    import gzip
    for path in library_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            start = cell.end()
            following = text.find("\n  cell", start)
            body = text[start:following if following > 0 else len(text)]
            pins = re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", body)
            outputs[cell.group(1)] = {pin for pin, direction in pins if direction == "output"}
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gates", required=True)
    parser.add_argument("--splits", required=True)
    parser.add_argument("--netlist", required=True, help="start netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="start DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", help="odb edit for the layout")
    parser.add_argument("--verilog", help="edited netlist")
    parser.add_argument("--nets", help="nets whose pins change, one a line")
    parser.add_argument("--spares", help="used spare pins and their nets, for the spare check")
    parser.add_argument("--report", help="distance table")
    args = parser.parse_args()

    gates = read_table(args.gates, ["function", "spare", "output", "inputs"])
    splits = read_table(args.splits, ["net", "driver", "new_net"])
    text, instances = read_netlist(args.netlist)
    places = read_places(args.def_file)
    outputs = output_pins(args.liberty)

    # Pins of every net in the start netlist
    net_pins = {}
    for name, (master, pins, _) in instances.items():
        for pin, net in pins.items():
            net_pins.setdefault(net, []).append((name, pin))

    # Splits: the driver leaves the net for a new one, the net keeps its loads
    moved = {}
    for split in splits:
        instance, pin = split["driver"].split("/")
        if instance not in instances:
            fail(f"split of {split['net']}: no instance {instance}")
        if instances[instance][1].get(pin) != split["net"]:
            fail(f"split of {split['net']}: {split['driver']} is on {instances[instance][1].get(pin)}")
        if pin not in outputs.get(instances[instance][0], ()):
            fail(f"split of {split['net']}: {split['driver']} is no output")
        if not split["new_net"].startswith("eco2_") or split["new_net"] in net_pins:
            fail(f"split of {split['net']}: {split['new_net']} is not a new eco2_ net")
        moved[split["net"]] = (instance, pin, split["new_net"])

    # Gates
    connections = []
    driven = {}
    new_nets = {split["new_net"] for split in splits}
    for gate in gates:
        spare = gate["spare"]
        if spare not in instances:
            fail(f"{gate['function']}: no spare {spare}")
        master, pins, _ = instances[spare]
        group = re.match(r"spare_g(\d+)_", spare)
        if not group:
            fail(f"{gate['function']}: {spare} is not a spare")
        tie = f"spare_g{group.group(1)}_low"
        for pin, net in pins.items():
            if net != tie:
                fail(f"{spare}/{pin} is on {net}, not on its tie net {tie}: the spare is in use")
        (output_pin, output_net), = pin_pairs(gate["output"], spare)
        if output_pin not in outputs.get(master, ()):
            fail(f"{spare}: {output_pin} is no output of {master}")
        if output_net in driven:
            fail(f"{output_net} is driven by {driven[output_net]} and {spare}")
        driven[output_net] = spare
        if output_net.startswith("eco2_"):
            new_nets.add(output_net)
        elif output_net not in moved:
            fail(f"{spare} drives {output_net}, which keeps its driver: split it first")
        connections.append((spare, output_pin, output_net))
        for pin, net in pin_pairs(gate["inputs"], spare):
            if pin not in pins:
                fail(f"{spare}: no input {pin}")
            if net.startswith("eco2_"):
                new_nets.add(net)
            elif net not in net_pins:
                fail(f"{spare}/{pin}: no net {net} in the start netlist")
            elif TIE_NET.match(net) or net in moved:
                fail(f"{spare}/{pin}: {net} may not be tapped")
            connections.append((spare, pin, net))
    for net in moved:
        if net not in driven:
            fail(f"split net {net} gets no driver")
    for net in new_nets:
        sources = [c for c in connections if c[2] == net and c[1] in outputs[instances[c[0]][0]]]
        sources += [m for m in moved.values() if m[2] == net]
        if len(sources) != 1:
            fail(f"new net {net} has {len(sources)} drivers")
        if not any(c[2] == net and c[1] not in outputs[instances[c[0]][0]] for c in connections):
            fail(f"new net {net} has no load")

    # Nets whose pins change: new, tapped, split, and the used groups' ties
    changed = set(new_nets) | set(moved)
    for spare, pin, net in connections:
        changed.add(net)
        changed.add(instances[spare][1].get(pin, ""))
    changed.discard("")
    changed = sorted(changed)

    # Odb edit
    if args.tcl:
        with open(args.tcl, "w") as tcl:
            tcl.write("# Written by scripts/eco2_edit.py from the plan's tables; do not edit\n")
            tcl.write("set block [ord::get_db_block]\n")
            tcl.write("proc eco_net {block name} {\n"
                      "  set net [$block findNet $name]\n"
                      "  if {$net eq \"NULL\"} {\n"
                      "    set net [odb::dbNet_create $block $name]\n"
                      "    $net setSigType SIGNAL\n"
                      "  }\n"
                      "  return $net\n}\n")
            tcl.write("proc eco_connect {block instance pin net} {\n"
                      "  set inst [$block findInst $instance]\n"
                      "  if {$inst eq \"NULL\"} { error \"no instance $instance\" }\n"
                      "  set iterm [$inst findITerm $pin]\n"
                      "  if {$iterm eq \"NULL\"} { error \"no pin $instance/$pin\" }\n"
                      "  if {[$iterm getNet] ne \"NULL\"} { $iterm disconnect }\n"
                      "  $iterm connect [eco_net $block $net]\n"
                      "  puts \"eco: $instance/$pin -> $net\"\n}\n")
            for net, (instance, pin, new_net) in sorted(moved.items()):
                tcl.write(f"eco_connect $block {instance} {pin} {new_net}\n")
            for spare, pin, net in connections:
                tcl.write(f"eco_connect $block {spare} {pin} {net}\n")

    # Edited netlist, for the equivalence check ahead of layout
    if args.verilog:
        edits = {}
        for net, (instance, pin, new_net) in moved.items():
            edits.setdefault(instance, {})[pin] = new_net
        for spare, pin, net in connections:
            edits.setdefault(spare, {})[pin] = net
        pieces = []
        last = 0
        for name, (master, pins, span) in sorted(((n, instances[n]) for n in edits), key=lambda item: item[1][2][0]):
            pins = dict(pins)
            pins.update(edits[name])
            escaped = ("\\" + name + " ") if re.search(r"[^\w]", name) else name
            body = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
            pieces.append(text[last:span[0]])
            pieces.append(f" {master} {escaped} ({body});\n")
            last = span[1]
        pieces.append(text[last:])
        edited = "".join(pieces)
        declarations = "".join(f" wire {net};\n" for net in sorted(new_nets))
        edited, count = re.subn(r"(\bmodule troyes_mje\b.*?\);\n)", lambda m: m.group(1) + declarations, edited,
                                count=1, flags=re.S)
        if count != 1:
            fail("no module header in the netlist")
        open(args.verilog, "w").write(edited)

    if args.nets:
        with open(args.nets, "w") as file:
            file.write("".join(net + "\n" for net in changed))

    if args.spares:
        with open(args.spares, "w") as file:
            for spare, pin, net in connections:
                file.write(f"{spare}\t{pin}\t{net}\n")

    # Distances: each used spare to every other cell on the nets that it joins
    if args.report:
        after = {net: [name for name, _ in pins] for net, pins in net_pins.items()}
        for net, (instance, pin, new_net) in moved.items():
            after[net].remove(instance)
            after.setdefault(new_net, []).append(instance)
        for spare, pin, net in connections:
            after.setdefault(net, []).append(spare)
        with open(args.report, "w") as report:
            report.write("spare\tpin\tnet\tcell\tdistance_um\n")
            for spare, pin, net in connections:
                here = places[spare]
                for name in sorted(set(after[net]) - {spare}):
                    if name not in places:
                        continue
                    there = places[name]
                    distance = abs(here[0] - there[0]) + abs(here[1] - there[1])
                    report.write(f"{spare}\t{pin}\t{net}\t{name}\t{distance:.1f}\n")

    print(f"eco2_edit: {len(gates)} spare gates, {len(moved)} split nets, {len(new_nets)} new nets, "
          f"{len(changed)} nets with changed pins")


if __name__ == "__main__":
    main()
