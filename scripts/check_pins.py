#!/usr/bin/env python3
"""Pins of the block against those of a released final DEF."""

import argparse
import sys

HEADER = "# Written by scripts/check_pins.py from the final DEF of "
COLUMNS = "# pin\tdirection\tnet\tuse\tstatus\tx\ty\torientation\tshapes (layer and box from the pin origin)"
FIELDS = ["direction", "net", "use", "status", "x", "y", "orientation", "shapes"]
SHOWN = 20

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
action = parser.add_mutually_exclusive_group(required=True)
action.add_argument("--write", metavar="OUT", help="write the pins of the DEF as a reference")
action.add_argument("--reference", help="pins written by --write")
parser.add_argument("--release", help="the release whose final DEF is read, for --write")
options = parser.parse_args()
if options.write and not options.release:
    parser.error("--write needs --release")


def fail(reason):
    print(f"pins: FAIL, {reason}")
    sys.exit(1)


def shape_order(shape):
    return [(0, int(word)) if word.lstrip("-").isdigit() else (1, word) for word in shape.split()]


def pin_fields(words):
    """Fields of one PIN statement, as the words of '- NAME ... ;'."""
    fields = {"net": "", "direction": "", "use": "SIGNAL", "status": "", "x": "", "y": "", "orientation": ""}
    shapes = []
    ports = 0
    index = 2
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        keyword = words[index + 1]
        if keyword in ("NET", "DIRECTION", "USE"):
            fields[keyword.lower()] = words[index + 2]
            index += 3
        elif keyword == "PORT":
            ports += 1
            index += 2
        elif keyword in ("LAYER", "POLYGON"):
            end = index + 2
            while end < len(words) and words[end] not in ("+", ";"):
                end += 1
            body = words[index + 2:end]
            layer = body[0]
            options_end = 1
            while options_end < len(body) and body[options_end] != "(":
                options_end += 1
            extras = body[1:options_end]
            numbers = [word for word in body[options_end:] if word not in ("(", ")")]
            shape = [layer] + extras + numbers if keyword == "LAYER" else [layer, "POLYGON"] + extras + numbers
            shapes.append(" ".join(shape))
            index = end
        elif keyword == "VIA":
            end = index + 2
            while end < len(words) and words[end] not in ("+", ";"):
                end += 1
            shapes.append(" ".join(["VIA"] + [word for word in words[index + 2:end] if word not in ("(", ")")]))
            index = end
        elif keyword in ("FIXED", "PLACED", "COVER"):
            fields["status"] = keyword
            fields["x"], fields["y"], fields["orientation"] = words[index + 3], words[index + 4], words[index + 6]
            index += 7
        else:
            index += 2
    if ports > 1:
        fail(f"pin {words[1]} has {ports} ports, which this check does not compare")
    fields["shapes"] = "; ".join(sorted(shapes, key=shape_order))
    return fields


def read_pins(path):
    units = None
    pins = {}
    expected = None
    statement = []
    in_pins = False
    try:
        with open(path) as file:
            for line in file:
                if in_pins:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "END" and words[1:2] == ["PINS"]:
                        break
                    statement.extend(words)
                    if words[-1] == ";":
                        if statement[0] != "-" or len(statement) < 3:
                            fail(f"unreadable PIN statement in {path}: {' '.join(statement[:8])}")
                        pins[statement[1]] = pin_fields(statement)
                        statement = []
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("PINS "):
                    expected = int(line.split()[1])
                    in_pins = True
                elif line.startswith(("COMPONENTS ", "NETS ")) and expected is not None:
                    break
    except (OSError, ValueError, IndexError) as error:
        fail(f"could not read {path}: {error}")
    if units is None:
        fail(f"no UNITS DISTANCE MICRONS in {path}")
    if expected is None:
        fail(f"no PINS section in {path}")
    if expected != len(pins):
        fail(f"PINS of {path} lists {expected} but {len(pins)} were read")
    return units, pins


units, pins = read_pins(options.layout)

# Reference
if options.write:
    with open(options.write, "w") as out:
        out.write(HEADER + options.release + "\n")
        out.write(f"# DEF units: {units} per um\n")
        out.write(COLUMNS + "\n")
        for name in sorted(pins):
            out.write("\t".join([name] + [pins[name][field] for field in FIELDS]) + "\n")
    print(f"pins: wrote {len(pins)} pins of {options.layout} to {options.write}")
    sys.exit(0)

release = None
reference_units = None
reference = {}
try:
    with open(options.reference) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if line.startswith(HEADER):
                release = line[len(HEADER):]
            elif line.startswith("# DEF units:"):
                reference_units = int(line.split()[3])
            elif line and not line.startswith("#"):
                cells = line.split("\t")
                if len(cells) != len(FIELDS) + 1:
                    fail(f"line {number} of {options.reference} has {len(cells)} fields, not {len(FIELDS) + 1}")
                reference[cells[0]] = dict(zip(FIELDS, cells[1:]))
except (OSError, ValueError, IndexError) as error:
    fail(f"could not read {options.reference}: {error}")
if release is None or reference_units is None or not reference:
    fail(f"{options.reference} has no release, units or pins")
if reference_units != units:
    fail(f"{options.layout} has {units} DEF units per um, the reference {reference_units}")

# Comparison
# A pin keeps its place and status. A PLACED pin may become FIXED, but no
# pin may become PLACED, COVER or unplaced after it was FIXED.
problems = []
for name in sorted(reference):
    old = reference[name]
    if name not in pins:
        problems.append(f"{name} is missing")
        continue
    new = pins[name]
    if (new["x"], new["y"]) != (old["x"], old["y"]):
        problems.append(f"{name} moved from ({old['x']} {old['y']}) to ({new['x']} {new['y']})")
    for field in ("direction", "net", "use", "orientation"):
        if new[field] != old[field]:
            problems.append(f"{name} {field} is {new[field] or 'missing'}, was {old[field]}")
    allowed = ("FIXED",) if old["status"] == "FIXED" else ("FIXED", "PLACED")
    if new["status"] not in allowed:
        problems.append(f"{name} is {new['status'] or 'unplaced'}, was {old['status']}")
    if new["shapes"] != old["shapes"]:
        before, after = old["shapes"].split("; "), new["shapes"].split("; ")
        lost = [shape for shape in before if shape not in after] or ["none"]
        gained = [shape for shape in after if shape not in before] or ["none"]
        problems.append(f"{name} shapes differ ({len(before)} then, {len(after)} now),"
                        f" lost {lost[0]}, new {gained[0]}")
for name in sorted(set(pins) - set(reference)):
    problems.append(f"{name} is an extra pin")

print(f"pins: {options.layout}: {len(pins)} pins, reference {options.reference} with {len(reference)}")
if problems:
    for problem in problems[:SHOWN]:
        print(f"pins: FAIL, {problem}")
    if len(problems) > SHOWN:
        print(f"pins: FAIL, {len(problems) - SHOWN} more offenders")
    sys.exit(1)
print(f"pins: PASS, {len(pins)} pins as in {release}")
