#!/usr/bin/env python3
"""Clock tree power by cell, from the sign-off power table and the flow's clock report."""

import argparse
import collections
import re
import sys
from pathlib import Path

POWER_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TREE_ROW = re.compile(r"^(\S.*?)\s+(-?\d+(?:\.\d+)?)$")
GROUP_LINE = re.compile(r"^GROUP (\w+) (\S+)$")


class InputError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    return path.read_text().splitlines()


def read_power(path):
    lines = read_text(path)
    if not lines:
        raise InputError(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in POWER_COLUMNS if column not in header]
    if missing:
        raise InputError(f"{path}: no column {', '.join(missing)}")
    index = {column: header.index(column) for column in POWER_COLUMNS}
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
        try:
            watts = [float(fields[index[column]]) for column in POWER_COLUMNS[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: a power that is not a number: {line!r}") from None
        rows[fields[index["instance"]]] = (fields[index["cell"]], *watts)
    return rows


# The sign-off command puts an instance in the clock group when one of its
# outputs carries a clock. A later GROUP line overrides an earlier one, as
# the sign-off command reads them.
def read_groups(path):
    group_of = {}
    for number, line in enumerate(read_text(path), 1):
        if not line.startswith("GROUP"):
            continue
        match = GROUP_LINE.match(line)
        if not match:
            raise InputError(f"{path}:{number}: unparsed group line {line!r}")
        group_of[match[2]] = match[1]
    clock = {name for name, group in group_of.items() if group == "clock"}
    if not clock:
        raise InputError(f"{path}: no instance in the clock group")
    return clock


def read_tree(path):
    lines = read_text(path)
    start = next((number for number, line in enumerate(lines) if line.startswith("clock tree of")), None)
    if start is None:
        raise InputError(f"{path}: no clock tree table (a report from before the tree figures?)")
    number = start + 1
    while number < len(lines) and not lines[number].strip():
        number += 1
    if number == len(lines) or lines[number].split() != ["item", "value"]:
        raise InputError(f"{path}:{number + 1}: the clock tree table has no header")
    figures = {}
    for number in range(number + 1, len(lines)):
        line = lines[number]
        if not line.strip():
            break
        match = TREE_ROW.match(line)
        if not match:
            raise InputError(f"{path}:{number + 1}: unparsed line {line!r}")
        figures[match[1]] = match[2]
    if "nets" not in figures:
        raise InputError(f"{path}: the clock tree table has no nets row")
    return lines[start], figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", type=Path, help="instances.tsv of the sign-off power check")
    parser.add_argument("report", type=Path, help="clock_final.txt (or clock_cts.txt) of the flow")
    parser.add_argument("--groups", type=Path, help="the power check's clocks.log (default: beside instances.tsv)")
    arguments = parser.parse_args()
    groups = arguments.groups or arguments.instances.with_name("clocks.log")

    try:
        power = read_power(arguments.instances)
        clock = read_groups(groups)
        title, figures = read_tree(arguments.report)
    except InputError as error:
        sys.exit(f"clock_power: {error}")

    unknown = sorted(clock - power.keys())
    if unknown:
        sys.exit(f"clock_power: {len(unknown)} clock instances of {groups} are not in {arguments.instances}, such as {unknown[0]}")

    # Split by cell
    by_cell = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name in clock:
        cell, *watts = power[name]
        sums = by_cell[cell]
        sums[0] += 1
        for position, value in enumerate(watts, 1):
            sums[position] += value

    print(f"clock group of {arguments.instances}: {len(clock)} instances")
    print()
    print(f"{'cell':28s} {'count':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}  (mW)")
    totals = [0, 0.0, 0.0, 0.0, 0.0]
    for cell in sorted(by_cell):
        sums = by_cell[cell]
        print(f"{cell:28s} {sums[0]:6d}" + "".join(f" {value * 1e3:9.3f}" for value in sums[1:]))
        totals = [total + value for total, value in zip(totals, sums)]
    print(f"{'total':28s} {totals[0]:6d}" + "".join(f" {value * 1e3:9.3f}" for value in totals[1:]))

    # The report's tree must hold exactly the cells that the sign-off command groups.
    disagree = [f"{cell} {by_cell[cell][0]} against {figures.get(cell, '0')}" for cell in sorted(by_cell)
                if by_cell[cell][0] != float(figures.get(cell, 0))]
    disagree += [f"{cell} 0 against {figures[cell]}" for cell in sorted(figures)
                 if "_ASAP7_" in cell and cell not in by_cell]
    print()
    print(title)
    for item in ("nets", "clock gates", "register clock pins", "register clock pins behind gates",
                 "leaf cells, free-running", "leaf cells, behind gates", "wire length (um)",
                 "slow wire capacitance (fF)", "slow pin capacitance (fF)",
                 "fast wire capacitance (fF)", "fast pin capacitance (fF)"):
        if item in figures:
            print(f"{item:40s} {figures[item]:>10s}")
    if disagree:
        sys.exit(f"clock_power: the clock group and the report's tree differ by cell: {'; '.join(disagree)}")


if __name__ == "__main__":
    main()
