#!/usr/bin/env python3
"""Power and drop of a sign-off run on the memory BIST, with its window and each memory's BIST edges."""

import argparse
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

# March C- makes 10 operations on each of 256 words, 5 reads and 5 writes.
# The 128x64 collars act below address 128 only, so each of their ports
# sees 640 edges.
MARCH_EDGES = {
    "fakeram_256x64": {"clk": 2560},
    "fakeregfile_128x64": {"rclk": 640, "wclk": 640},
}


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

    macros = [row for row in rows if row[1] in MACRO_PORTS]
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
    cells_mw = sum(row[5] for row in rows if row[1] not in MACRO_PORTS) * 1e3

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

    if problems:
        for problem in problems:
            print(f"bist-power {label}: {problem}")
        print(f"bist-power {label}: FAIL: the window does not hold the BIST's edges")
        return 1
    print(f"bist-power {label}: PASS, every memory port has its March C- edges in the window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
