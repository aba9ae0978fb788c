#!/usr/bin/env python3
"""Spare cell groups of a placed or routed DEF, and their reach from the registers."""

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_cells import read_lef

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOP_PREFIXES = ("DFF", "SDF", "ASYNC_DFF")
PLACEMENTS = ("FIXED", "PLACED", "COVER")
TURNED = ("E", "W", "FE", "FW")
SETTINGS = ("spare_prefix", "spare_flavour", "spare_group", "spare_tie", "spare_groups", "spare_bound")
TIE_LOADS = 32
SHOWN = 20

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
parser.add_argument("--table", help="TSV of the distances of every register")
parser.add_argument("--used", help="TSV of the spare pins that an ECO connects: spare, pin, net")
parser.add_argument("--beyond", help="TSV of the registers beyond the bound of an unused spare, with --used")
parser.add_argument("lefs", nargs="+")
options = parser.parse_args()


def fail(reason):
    print(f"spares: FAIL, {reason}")
    sys.exit(1)


def is_flop(master):
    return master.startswith(FLOP_PREFIXES)


# Plan
# tclsh goes on after an error in a script read from standard input, so the
# reader catches the error and exits by itself.
reader = """
if {[catch {
  source $::env(SPARE_SETTINGS)
  foreach name {%s} {
    puts "setting $name [join [set $name] { }]"
  }
} message]} {
  puts stderr $message
  exit 1
}
""" % " ".join(SETTINGS)
try:
    result = subprocess.run(["tclsh"], input=reader, capture_output=True, text=True, timeout=120,
                            env=dict(os.environ, SPARE_SETTINGS=options.settings))
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"tclsh could not read {options.settings}: {error}")
if result.returncode != 0:
    reason = (result.stderr.strip().splitlines() or ["no message"])[0]
    fail(f"tclsh could not read {options.settings}: {reason}")
settings = {}
for line in result.stdout.splitlines():
    words = line.split(None, 2)
    if len(words) >= 2 and words[0] == "setting":
        settings[words[1]] = words[2] if len(words) > 2 else ""
for name in SETTINGS:
    if not settings.get(name):
        fail(f"no {name} in {options.settings}")

prefix = settings["spare_prefix"]
flavour = settings["spare_flavour"]
tie_kind = settings["spare_tie"]
group_words = settings["spare_group"].split()
try:
    group_count = int(settings["spare_groups"])
    bound = float(settings["spare_bound"])
    kinds = {kind: int(count) for kind, count in zip(group_words[::2], group_words[1::2])}
except ValueError as error:
    fail(f"unreadable spare settings: {error}")
if len(group_words) % 2 or not kinds or group_count < 1:
    fail(f"unreadable spare_group or spare_groups: {settings['spare_group']!r}, {settings['spare_groups']}")

# Spares in use
# An ECO's table names every pin that it connects. Those spares must be
# connected exactly so, and they no longer count for the reach.
used = {}
if options.used:
    try:
        with open(options.used) as file:
            for number, line in enumerate(file, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3 or not all(fields):
                    fail(f"{options.used} line {number} is not SPARE, PIN, NET")
                used.setdefault(fields[0], {})[fields[1]] = fields[2]
    except OSError as error:
        fail(f"could not read {options.used}: {error}")
    if not used:
        fail(f"{options.used} names no spare")

planned = {}
for group in range(group_count):
    head = f"{prefix}g{group:02d}_"
    planned[head + "tie"] = (group, tie_kind)
    for kind, count in kinds.items():
        for index in range(count):
            planned[f"{head}{kind}_{index}"] = (group, kind)

try:
    masters, _ = read_lef(options.lefs)
except (OSError, ValueError, IndexError) as error:
    fail(f"could not read the LEFs: {error}")
for kind in list(kinds) + [tie_kind]:
    if f"{kind}_ASAP7_75t_{flavour}" not in masters:
        fail(f"no LEF for {kind}_ASAP7_75t_{flavour}")

# Layout
# One pass over the DEF. Components are kept only for spares and registers,
# and a net's connections are split only where a spare takes part.
units = None
expected = None
read_count = 0
spares = {}
registers = {}
spare_pins = {}
net_connections = {}
nets_seen = False
section = None
collecting = False
statement = []
net_lines = []


def placement(words):
    for index in range(3, len(words) - 5):
        if words[index] in PLACEMENTS and words[index - 1] == "+":
            return words[index], int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return "UNPLACED", None, None, None


def take_component(words):
    global read_count
    read_count += 1
    name, master = words[1], words[2]
    if name.startswith(prefix):
        spares[name] = (master,) + placement(words)
    elif is_flop(master):
        registers[name] = (master,) + placement(words)


def take_net(lines):
    text = " ".join(lines)
    if prefix not in text:
        return
    words = text.split()
    net = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections.append((words[index + 1], words[index + 2]))
        index = close + 1
    for instance, pin in connections:
        if instance.startswith(prefix):
            spare_pins.setdefault(instance, {})[pin] = net
    net_connections[net] = connections


try:
    with open(options.layout) as file:
        for line in file:
            if section == "nets":
                stripped = line.lstrip()
                first = stripped[:1]
                if first == "-":
                    if net_lines:
                        take_net(net_lines)
                    net_lines = [stripped]
                    collecting = not stripped.rstrip().endswith(";")
                elif first == "(" and net_lines and collecting:
                    net_lines.append(stripped)
                    collecting = not stripped.rstrip().endswith(";")
                elif stripped.startswith("END NETS"):
                    if net_lines:
                        take_net(net_lines)
                    section = None
                else:
                    collecting = False
            elif section == "components":
                words = line.split()
                if not words:
                    continue
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    section = None
                    continue
                if statement or words[-1] != ";":
                    statement.extend(words)
                    if words[-1] == ";":
                        take_component(statement)
                        statement = []
                elif words[0] == "-":
                    take_component(words)
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                expected = int(line.split()[1])
                section = "components"
            elif line.startswith("NETS "):
                nets_seen = True
                section = "nets"
except (OSError, ValueError, IndexError) as error:
    fail(f"could not read {options.layout}: {error}")

if units is None:
    fail(f"no UNITS DISTANCE MICRONS in {options.layout}")
if expected is None or expected != read_count:
    fail(f"COMPONENTS of {options.layout} lists {expected} but {read_count} were read")
if not nets_seen or section is not None:
    fail(f"no complete NETS section in {options.layout}")

problems = []


def centre(name, master, x, y, orientation):
    if master not in masters or masters[master]["width"] is None:
        problems.append(f"no LEF size for {master} of {name}")
        return None
    width, height = masters[master]["width"], masters[master]["height"]
    if orientation in TURNED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


# Groups
# A spare counts for the reach only with its planned master and a place.
found = {kind: [] for kind in kinds}
missing = []
for name, (group, kind) in planned.items():
    if name not in spares:
        missing.append(name)
        continue
    master, status, x, y, orientation = spares[name]
    wanted = f"{kind}_ASAP7_75t_{flavour}"
    if master != wanted:
        problems.append(f"{name} is {master}, not {wanted}")
    if status != "FIXED":
        problems.append(f"{name} is {status}, not FIXED")
    if master == wanted and x is not None and kind != tie_kind and name not in used:
        point = centre(name, master, x, y, orientation)
        if point:
            found[kind].append(point)
problems[:0] = [f"missing {name}" for name in missing]
for name in sorted(set(used) - set(planned)):
    problems.append(f"{name} of the ECO's table is not a planned spare")

unplanned = sorted(set(spares) - set(planned))
if unplanned:
    print(f"spares: note, {len(unplanned)} components carry the prefix {prefix} but are not in the plan,"
          f" such as {unplanned[0]}")

# Connections
# The tie output holds every gate input and each flop's D. Flops' CLK, SE,
# SI and QN belong to the tree, scan enable and the chain.
for group in range(group_count):
    head = f"{prefix}g{group:02d}_"
    tie = head + "tie"
    if tie not in spares:
        continue
    tie_pins = masters.get(spares[tie][0], {}).get("pins", {})
    tie_nets = spare_pins.get(tie, {})
    tie_net = next((tie_nets[pin] for pin, facts in tie_pins.items()
                    if facts["direction"] == "OUTPUT" and pin in tie_nets), None)
    if tie_net is None:
        problems.append(f"{tie} drives no net")
    else:
        loads = len(net_connections[tie_net]) - 1
        if loads > TIE_LOADS:
            problems.append(f"tie net {tie_net} of group {group:02d} has {loads} loads, over {TIE_LOADS}")
    if tie_net is not None:
        for name, table in used.items():
            if name.startswith(head) and tie_net in table.values():
                problems.append(f"{name} of the ECO's table is connected to its tie net {tie_net}")

    for kind, count in kinds.items():
        for index in range(count):
            name = f"{head}{kind}_{index}"
            if name not in spares:
                continue
            pins = masters.get(spares[name][0], {}).get("pins", {})
            nets = spare_pins.get(name, {})
            table = used.get(name, {})
            for pin in sorted(set(table) - set(pins)):
                problems.append(f"{name} has no pin {pin} of the ECO's table")
            for pin, facts in sorted(pins.items()):
                if facts["use"] in ("POWER", "GROUND"):
                    continue
                if pin in table:
                    if nets.get(pin) != table[pin]:
                        problems.append(f"{name} {pin} is on {nets.get(pin, 'no net')}, not on {table[pin]}"
                                        f" as the ECO's table says")
                    continue
                if is_flop(kind):
                    judged = pin == "D"
                else:
                    judged = facts["direction"] == "INPUT"
                    if facts["direction"] == "OUTPUT" and pin in nets:
                        problems.append(f"{name} {pin} drives net {nets[pin]}, not left open")
                if judged and (tie_net is None or nets.get(pin) != tie_net):
                    problems.append(f"{name} {pin} is on {nets.get(pin, 'no net')}, not on the tie net"
                                    f" {tie_net or '(none)'}")

# Reach
# Manhattan distance from each register's centre to the centre of the
# nearest spare of each kind.
points = {}
unplaced = []
for name, (master, status, x, y, orientation) in registers.items():
    if x is None:
        unplaced.append(name.replace("\\", ""))
        continue
    point = centre(name, master, x, y, orientation)
    if point:
        points[name.replace("\\", "")] = point
if unplaced:
    problems.append(f"{len(unplaced)} registers have no place, such as {min(unplaced)}")
if not points:
    problems.append(f"no placed registers in {options.layout}")
if not any(found.values()):
    problems.append(f"no spares in {options.layout}")

distances = {}
for kind, places in found.items():
    if places and points:
        distances[kind] = {name: min(abs(x - spare_x) + abs(y - spare_y) for spare_x, spare_y in places)
                           for name, (x, y) in points.items()}
    elif not places:
        problems.append(f"no {kind} spare with a place")

if options.table:
    try:
        with open(options.table, "w") as table:
            table.write("\t".join(["register", "x_um", "y_um"] + list(kinds)) + "\n")
            for name in sorted(points):
                x, y = points[name]
                cells = [f"{distances[kind][name]:.2f}" if kind in distances else "-" for kind in kinds]
                table.write("\t".join([name, f"{x:.3f}", f"{y:.3f}"] + cells) + "\n")
    except OSError as error:
        problems.append(f"could not write {options.table}: {error}")

# Report
print(f"spares: {options.layout}: {len(spares)} spare cells of {len(planned)} planned in {group_count} groups,"
      f" {len(points)} registers, bound {bound:g} um")
print(f"spares: {'kind':<10} {'found':>6} {'worst um':>9} {'mean um':>8}  worst register")
worst_overall = (0.0, "", "")
beyond_rows = []
for kind, count in kinds.items():
    placed = len(found[kind])
    if kind not in distances:
        print(f"spares: {kind:<10} {placed:>3}/{count * group_count:<3} {'-':>9} {'-':>8}")
        continue
    register, worst = max(distances[kind].items(), key=lambda item: item[1])
    mean = sum(distances[kind].values()) / len(distances[kind])
    print(f"spares: {kind:<10} {placed:>3}/{count * group_count:<3} {worst:>9.2f} {mean:>8.2f}  {register}")
    beyond = sorted(name for name, value in distances[kind].items() if value > bound)
    beyond_rows += [(kind, name, distances[kind][name]) for name in beyond]
    if beyond and used:
        print(f"spares: note, {len(beyond)} registers are beyond {bound:g} um of an unused {kind}"
              f" after the ECO: {' '.join(beyond[:SHOWN])}{' ...' if len(beyond) > SHOWN else ''}")
    elif beyond:
        problems.append(f"{kind} is {worst:.1f} um from {register} (bound {bound:g} um),"
                        f" {len(beyond)} registers beyond")
    if worst > worst_overall[0]:
        worst_overall = (worst, kind, register)

if options.beyond:
    try:
        with open(options.beyond, "w") as table:
            table.write("kind\tregister\tdistance_um\n")
            for kind, name, distance in beyond_rows:
                table.write(f"{kind}\t{name}\t{distance:.2f}\n")
    except OSError as error:
        problems.append(f"could not write {options.beyond}: {error}")

if problems:
    for problem in problems[:SHOWN]:
        print(f"spares: FAIL, {problem}")
    if len(problems) > SHOWN:
        print(f"spares: FAIL, {len(problems) - SHOWN} more problems")
    sys.exit(1)
worst, kind, register = worst_overall
if used:
    print(f"spares: PASS, {len(planned)} spare cells in {group_count} groups, {len(used)} connected as the"
          f" ECO's table says and the rest tied and unused; the nearest unused spare of each kind is at most"
          f" {worst:.1f} um from a register ({kind}, {register})")
else:
    print(f"spares: PASS, {len(planned)} spare cells in {group_count} groups, every register within"
          f" {bound:g} um of each kind (worst {kind} at {worst:.1f} um from {register})")
