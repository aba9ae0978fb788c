#!/usr/bin/env python3
"""Power of a sign-off run by group, unit and memory, with each memory port's duty."""

import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

from clock_power import InputError, read_power

GROUP_FIGURES = ("power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw",
                 "combinational_power_mw", "leakage_power_mw", "workload_ns")
INDEX = re.compile(r"\[\d+\]$")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

# enable pins of each memory's clock pins
MACRO_PORTS = {
    "fakeram_256x64": {"clk": "ce_in"},
    "fakeregfile_128x64": {"rclk": "ren_in", "wclk": "wen_in"},
}

# Units are named by the first level of the hierarchy, and the lookup by its
# second, where its banks and reorder buffer sit.
SPLIT_UNITS = ("u_lookup",)


def read_figures(run):
    path = run / "report.json"
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    figures = json.loads(path.read_text()).get("figures", {})
    missing = [name for name in GROUP_FIGURES if name not in figures]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_instances(run):
    table = read_power(run / "power" / "instances.tsv")
    return [(instance, *values) for instance, values in table.items()]


def read_activity(run):
    path = run / "activity" / "activity.tcl"
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    activity = {}
    for line in path.read_text().splitlines():
        match = ACTIVITY_LINE.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        raise InputError(f"{path}: no activity of clk")
    return activity


def read_fixed(limits):
    if not limits.is_file():
        raise InputError(f"{limits}: no such file")
    fixed = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {})
    if not fixed:
        raise InputError(f"{limits}: no [power.macro_mw]")
    return fixed


# Synthesis keeps the hierarchy in the names of registers, clock gates and
# memories only. Other cells are sorted by what the flow named them.
def unit_of(instance, cell):
    parts = instance.split(".")
    if len(parts) > 2 and parts[0] in SPLIT_UNITS:
        return parts[0] + "." + INDEX.sub("", parts[1])
    if len(parts) > 1:
        return parts[0]
    if instance.startswith(("clkbuf", "clkload", "late_clock")) or instance.endswith("_clock_tap"):
        return "clock tree"
    if cell.startswith("HB") or instance.startswith("hold"):
        return "hold cells"
    return "other logic and buffers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="sign-off output folder")
    parser.add_argument("--limits", required=True, type=Path, help="limits file with [power.macro_mw]")
    args = parser.parse_args()

    try:
        figures = read_figures(args.run)
        rows = read_instances(args.run)
        activity = read_activity(args.run)
        fixed = read_fixed(args.limits)
    except InputError as error:
        print(f"power_split: {error}", file=sys.stderr)
        return 1

    clock_rate = activity["clk"][0]
    macros = [row for row in rows if row[1] in MACRO_PORTS]
    if not macros:
        print("power_split: no memory in the power table", file=sys.stderr)
        return 1
    unknown = sorted({row[1] for row in macros} - set(fixed))
    if unknown:
        print(f"power_split: no fixed power for {', '.join(unknown)}", file=sys.stderr)
        return 1

    fixed_mw = sum(fixed[row[1]] for row in macros)
    own_mw = sum(row[5] for row in macros) * 1e3
    cells_mw = sum(row[5] for row in rows if row[1] not in MACRO_PORTS) * 1e3
    print(f"run {args.run}, {figures['workload_ns']:.0f} ns of workload")
    print()
    print(f"{'group':32s} {'mW':>8s}")
    for label, value in (("total", figures["power_mw"]),
                         ("memories, fixed count", fixed_mw),
                         ("memories, own views", own_mw),
                         ("standard cells", cells_mw),
                         ("  registers", figures["sequential_power_mw"]),
                         ("  clock network", figures["clock_power_mw"]),
                         ("  logic", figures["combinational_power_mw"]),
                         ("leakage, all", figures["leakage_power_mw"])):
        print(f"{label:32s} {value:8.2f}")
    if abs(fixed_mw + own_mw - figures["macro_power_mw"]) > 0.05:
        print(f"power_split: memories add up to {fixed_mw + own_mw:.2f} mW, "
              f"the run gives {figures['macro_power_mw']:.2f}", file=sys.stderr)
        return 1

    units = collections.defaultdict(lambda: [0.0, 0])
    for instance, cell, internal, switching, leakage, total in rows:
        if cell in MACRO_PORTS or total == 0.0:
            continue
        entry = units[unit_of(instance, cell)]
        entry[0] += total * 1e3
        entry[1] += 1
    print()
    print(f"{'standard cells by unit':32s} {'mW':>8s} {'cells':>7s}")
    for unit, (power, count) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"{unit:32s} {power:8.2f} {count:7d}")

    print()
    print(f"{'memory':44s} {'own mW':>7s} {'pin':>5s} {'edges':>6s} {'enable':>7s}")
    for instance, cell, internal, switching, leakage, total in sorted(macros):
        for pin, enable in MACRO_PORTS[cell].items():
            clock = activity.get(f"{instance}.{pin}")
            duty = activity.get(f"{instance}.{enable}")
            if clock is None or duty is None:
                print(f"power_split: no activity of {instance}.{pin} or .{enable}", file=sys.stderr)
                return 1
            print(f"{instance:44s} {total * 1e3:7.2f} {pin:>5s} {clock[0] / clock_rate:6.3f} {duty[1]:7.3f}")
    print()
    print("edges: rising edges at the pin for each edge of clk; enable: share of the workload with the enable high")
    return 0


if __name__ == "__main__":
    sys.exit(main())
