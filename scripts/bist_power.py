#!/usr/bin/env python3
"""Power and drop of a sign-off run on the memory BIST, with its window and each memory's BIST edges."""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

from clock_power import InputError
from power_split import MACRO_PORTS, read_activity, read_figures, read_fixed, read_instances

CHECKS = ("power", "ir")
RAILS = ("VDD", "VSS")
TOTAL_ITEM = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")
PERIOD_ITEM = re.compile(r"runs (\S+) at ([\d.]+) ns, and the mode (\S+) signs it off at ([\d.]+) ns$")
DROP_ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$")
UNITS_LINE = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
PLACED_LINE = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

MEMORY_PORTS = dict(MACRO_PORTS, fakeram_256x128={"clk": "ce_in"})

# March C- makes 10 operations on each of 256 words, 5 reads and 5 writes.
# The 128x64 collars act below address 128 only, so each of their ports
# sees 640 edges.
MARCH_EDGES = {
    "fakeram_256x64": {"clk": 2560},
    "fakeram_256x128": {"clk": 2560},
    "fakeregfile_128x64": {"rclk": 640, "wclk": 640},
}

# macro outlines in um, as the kit's LEF gives them
MACRO_SIZES = {
    "fakeram_256x64": (16.72, 42.0),
    "fakeram_256x128": (16.72, 84.0),
    "fakeregfile_128x64": (8.36, 33.6),
}

# Walls by top, each with the memories that stand in it. A wall takes its
# memories and every cell inside their bounding box, and the rest of the die
# is the band and the east field.
WALLS = {
    "troyes_mje_8k": {
        "north wall": ("u_core.u_lookup.map_bank[", "u_core.u_merge.staging_build["),
        "south wall": ("u_core.u_lookup.wide_payload_bank[", "u_core.u_merge.staging_probe["),
    },
}
OPEN_FIELD = "band and east field"


def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    return report


def read_window(config):
    if not config.is_file():
        raise InputError(f"{config}: no such file")
    power = tomllib.loads(config.read_text()).get("power", {})
    window = power.get("from_ns"), power.get("to_ns")
    if not all(isinstance(value, (int, float)) for value in window):
        raise InputError(f"{config}: [power] from_ns and to_ns must be times in ns")
    return window, power.get("mode")


# supply in mV, from the run's worst drop in mV and in %
def read_supply(report):
    figures = report.get("figures", {})
    millivolts, percent = figures.get("ir_drop_mv"), figures.get("ir_drop_pct")
    if not millivolts or not percent:
        raise InputError("report.json gives no ir_drop_mv and ir_drop_pct")
    return millivolts / percent * 100


def read_boxes(run, walls, memories):
    path = run / "layout" / "final.def"
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    scale = None
    boxes = {}
    with path.open() as lines:
        for line in lines:
            if scale is None:
                match = UNITS_LINE.match(line)
                if match:
                    scale = float(match[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = PLACED_LINE.match(line)
            if not match or match[2] not in MACRO_SIZES:
                continue
            name = match[1].replace("\\", "")
            wall = wall_of(walls, name)
            if wall is None or name not in memories:
                continue
            width, height = MACRO_SIZES[match[2]]
            left, bottom = int(match[3]) / scale, int(match[4]) / scale
            box = boxes.get(wall, (left, bottom, left + width, bottom + height))
            boxes[wall] = (min(box[0], left), min(box[1], bottom),
                           max(box[2], left + width), max(box[3], bottom + height))
    missing = sorted(set(walls) - set(boxes))
    if missing:
        raise InputError(f"{path}: no placed memory of the {', '.join(missing)}")
    return boxes


def wall_of(walls, name):
    for wall, prefixes in walls.items():
        if name.startswith(prefixes):
            return wall
    return None


# The memories go to their wall by name, since a memory's supply point can
# lie on its outline's edge. Every other point goes by its place.
def read_wall_drops(run, rail, level, walls, boxes, memories):
    path = run / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    worst = {}
    with path.open(newline="") as table:
        rows = csv.reader(table)
        header = next(rows, [])
        columns = ("Instance", "X location", "Y location", "Voltage")
        if not all(column in header for column in columns):
            raise InputError(f"{path}: unexpected header {header!r}")
        instance, across, up, voltage = (header.index(column) for column in columns)
        for number, row in enumerate(rows, 2):
            try:
                name = row[instance].replace("\\", "")
                x, y, volts = float(row[across]), float(row[up]), float(row[voltage])
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unparsed row {row!r}") from None
            if name in memories:
                wall = wall_of(walls, name) or OPEN_FIELD
            else:
                wall = next((wall for wall, box in boxes.items()
                             if box[0] <= x <= box[2] and box[1] <= y <= box[3]), OPEN_FIELD)
            millivolts = abs(volts - level) * 1e3
            if wall not in worst or millivolts > worst[wall][0]:
                worst[wall] = (millivolts, f"{name} ({x:g}, {y:g})")
    return worst


def item_text(check, name):
    for item in check.get("items", []):
        if item.get("name") == name:
            return item.get("text", "")
    raise InputError(f"the {name} item is missing")


def parse(pattern, text, what):
    match = pattern.search(text)
    if not match:
        raise InputError(f"unparsed {what}: {text!r}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="output folder of the sign-off run")
    parser.add_argument("--config", required=True, type=Path, help="its configuration, which holds the window")
    parser.add_argument("--limits", required=True, type=Path, help="limits file with [power.macro_mw]")
    args = parser.parse_args()
    label = args.run.name

    try:
        report = read_report(args.run)
        (from_ns, to_ns), mode = read_window(args.config)

        # verdict
        checks = report.get("checks", {})
        states = {name: checks.get(name, {}).get("status", "not run") for name in CHECKS}
        if report.get("verdict") != "PARTIAL" or any(state != "pass" for state in states.values()):
            raise InputError(f"SIGNOFF {report.get('verdict')}, "
                             + ", ".join(f"{name} {state}" for name, state in states.items()))

        # workload and window
        total = parse(TOTAL_ITEM, item_text(checks["power"], "total"), "power total")
        if total[3] != mode:
            raise InputError(f"the power check ran mode {total[3]}, the configuration names {mode}")
        period = parse(PERIOD_ITEM, item_text(checks["power"], "period/clk"), "clock period")
        period_ns = float(period[2])
        figures = read_figures(args.run)
        workload_ns = figures["workload_ns"]
        if abs(workload_ns - (to_ns - from_ns)) > 1e-3:
            raise InputError(f"the run counted {workload_ns} ns, the window is {from_ns} to {to_ns} ns")
        cycles = workload_ns / period_ns

        # drop by rail
        drops = {}
        for rail in RAILS:
            match = parse(DROP_ITEM, item_text(checks["ir"], f"drop/{rail}"), f"drop of {rail}")
            drops[rail] = (float(match[1]), float(match[3]), match[4], float(match[2]))

        # memories
        rows = read_instances(args.run)
        activity = read_activity(args.run)
        fixed = read_fixed(args.limits)
    except InputError as error:
        print(f"bist-power {label}: FAIL: {error}")
        return 1

    macros = [row for row in rows if row[1] in MEMORY_PORTS]
    unknown = sorted({row[1] for row in macros} - set(fixed))
    if unknown:
        print(f"bist-power {label}: FAIL: no fixed power for {', '.join(unknown)} in {args.limits}")
        return 1
    problems = []
    if len(macros) != 20:
        problems.append(f"{len(macros)} memories in the power table, not 20")
    clock_rate = activity["clk"][0]
    for instance, cell, *_ in macros:
        for pin, expected in MARCH_EDGES[cell].items():
            toggles = activity.get(f"{instance}.{pin}")
            if toggles is None:
                problems.append(f"no activity of {instance}.{pin}")
                continue
            edges = toggles[0] / clock_rate * cycles
            if abs(edges - expected) > 0.5:
                problems.append(f"{instance}.{pin} has {edges:.1f} edges in the window, March C- gives {expected}")

    fixed_mw = sum(fixed[row[1]] for row in macros)
    own_mw = sum(row[5] for row in macros) * 1e3
    cells_mw = sum(row[5] for row in rows if row[1] not in MEMORY_PORTS) * 1e3

    # drop by wall
    walls = WALLS.get(report.get("top"))
    wall_drops = {}
    if walls:
        memories = {row[0] for row in macros}
        try:
            supply_mv = read_supply(report)
            boxes = read_boxes(args.run, walls, memories)
            for rail in RAILS:
                level = supply_mv / 1e3 if rail == "VDD" else 0.0
                wall_drops[rail] = read_wall_drops(args.run, rail, level, walls, boxes, memories)
        except InputError as error:
            print(f"bist-power {label}: FAIL: {error}")
            return 1
    # The drop item gives five digits in % but only three in mV.
    mismatches = []
    for rail, worst in wall_drops.items():
        deepest = max(millivolts for millivolts, _ in worst.values()) / supply_mv * 100
        if abs(deepest - drops[rail][0]) > 1e-4 * drops[rail][0]:
            mismatches.append(f"{rail} drops {deepest:.5g} % at worst by place, sign-off gives {drops[rail][0]:g} %")

    print(f"{label}: SIGNOFF PARTIAL, power and ir passed")
    print(f"workload {total[2]}, mode {total[3]}, corner {total[4]}")
    print(f"window {from_ns} to {to_ns} ns: {workload_ns:.1f} ns, {cycles:.0f} cycles of {period_ns:g} ns")
    print()
    print(f"{'power at ' + total[4]:36s} {'mW':>8s}")
    print(f"{'total':36s} {figures['power_mw']:8.2f}")
    for name, figure in (("memories", figures["macro_power_mw"]), ("  fixed count", fixed_mw),
                         ("  own views", own_mw), ("standard cells", cells_mw),
                         ("  registers", figures["sequential_power_mw"]),
                         ("  clock network", figures["clock_power_mw"]),
                         ("  logic", figures["combinational_power_mw"]), ("pads", figures["pad_power_mw"])):
        print(f"{name:36s} {figure:8.2f}")
    for name, figure in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                         ("leakage", "leakage_power_mw")):
        print(f"{name + ', without the fixed count':36s} {figures[figure]:8.2f}")
    print()
    print(f"{'rail':6s} {'drop %':>7s} {'mV':>6s} {'limit %':>8s}  worst place")
    for rail, (percent, millivolts, place, limit) in drops.items():
        print(f"{rail:6s} {percent:7.3f} {millivolts:6.2f} {limit:8g}  {place}")
    print()
    if wall_drops:
        print(f"{'wall':20s} {'rail':6s} {'drop %':>7s} {'mV':>6s}  worst place")
        for wall in (*walls, OPEN_FIELD):
            for rail, worst in wall_drops.items():
                if wall in worst:
                    millivolts, place = worst[wall]
                    print(f"{wall:20s} {rail:6s} {millivolts / supply_mv * 100:7.3f} {millivolts:6.2f}  {place}")
        print()

    if problems:
        for problem in problems:
            print(f"bist-power {label}: {problem}")
        print(f"bist-power {label}: FAIL: the window does not hold the BIST's edges")
        return 1
    if mismatches:
        for mismatch in mismatches:
            print(f"bist-power {label}: {mismatch}")
        print(f"bist-power {label}: FAIL: the drop by wall is not read from this run's drop")
        return 1
    print(f"bist-power {label}: PASS, every memory port has its March C- edges in the window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
