#!/usr/bin/env python3
"""Verilog top around a hardened block, from the pins of its LEF abstract."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--macro", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--clock", required=True, help="clock pin of the block")
parser.add_argument("--register", help="flop (pins CLK, D and QN) on every other pin; "
                    "without it the block's pins become the top's ports")
parser.add_argument("--out", required=True)
options = parser.parse_args()

# Pins of the macro
pins = {}
inside = False
name = None
with open(options.lef) as lef:
    for line in lef:
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", options.macro]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", options.macro]:
            break
        elif words[0] == "PIN":
            name = words[1]
            pins[name] = {}
        elif name and words[0] in ("DIRECTION", "USE"):
            pins[name][words[0]] = words[1]
        elif words[:2] == ["END", name]:
            name = None
if not pins:
    sys.exit(f"{options.lef}: no pins of {options.macro}")

# Buses and single pins, as {name: (direction, width)}
ports = {}
for pin, fields in pins.items():
    if fields.get("USE") in ("POWER", "GROUND"):
        continue
    direction = fields.get("DIRECTION", "").lower()
    if direction not in ("input", "output"):
        sys.exit(f"{options.lef}: pin {pin} is neither input nor output")
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
    width = 0 if bit is None else bit + 1
    if base in ports:
        width = max(width, ports[base][1])
    ports[base] = (direction, width)
if options.clock not in ports:
    sys.exit(f"{options.lef}: no clock pin {options.clock}")


def declare(kind, name, width):
    return f"  {kind} {f'[{width - 1}:0] ' if width else ''}{name};"


lines = []
names = sorted(ports)
if options.register:
    lines.append(f"module {options.top} ({options.clock}, {options.clock}_registers);")
    lines.append(f"  input {options.clock};")
    lines.append(f"  input {options.clock}_registers;")
    for name in names:
        if name != options.clock:
            direction, width = ports[name]
            lines.append(declare("wire", f"{'in' if direction == 'input' else 'out'}_{name}", width))
else:
    lines.append(f"module {options.top} ({', '.join(names)});")
    for name in names:
        direction, width = ports[name]
        lines.append(declare(direction, name, width))

# The block
connections = []
for name in names:
    net = name
    if options.register and name != options.clock:
        net = f"{'in' if ports[name][0] == 'input' else 'out'}_{name}"
    connections.append(f".{name}({net})")
lines.append(f"  {options.macro} u_block ({', '.join(connections)});")

# A register on each bit: launch flops toggle through QN, capture flops
# leave QN open.
if options.register:
    clock = f"{options.clock}_registers"
    for name in names:
        if name == options.clock:
            continue
        direction, width = ports[name]
        bits = [(f"{name}_{bit}", f"[{bit}]") for bit in range(width)] if width else [(name, "")]
        for label, index in bits:
            if direction == "input":
                net = f"in_{name}{index}"
                lines.append(f"  {options.register} launch_{label} (.CLK({clock}), .D({net}), .QN({net}));")
            else:
                net = f"out_{name}{index}"
                lines.append(f"  {options.register} capture_{label} (.CLK({clock}), .D({net}), .QN());")
lines.append("endmodule")

with open(options.out, "w") as out:
    out.write("\n".join(lines) + "\n")
