#!/usr/bin/env python3
"""Cells, flops and cell area of each unit, from a netlist that keeps the hierarchy.

usage: unit_cells.py NETLIST TOP LIBERTY... > table.rst

Logic cells leave out buffers and ties, as the sign-off size check does.
Macros are counted apart. A unit's figures include every module below it.
"""

import gzip
import re
import sys

# rows of the table: (label, instance path patterns, parts of other rows to take out)
UNITS = [
    ("reset tree", ["u_reset"]),
    ("configuration decoder", ["u_config"]),
    ("merge unit: dictionary inputs", ["u_merge/u_build_input", "u_merge/u_probe_input"]),
    ("merge unit: staging collars", ["u_merge/staging_build[*].u_ram", "u_merge/staging_probe[*].u_ram"]),
    ("merge unit: chunk fetch, both sides", ["u_merge/u_build_fetch", "u_merge/u_probe_fetch"]),
    ("merge unit: map builder", ["u_merge/u_map"]),
    ("merge unit: decision and counters", ["u_merge"]),
    ("lookup: lane stage", ["u_lookup/u_lanes"]),
    ("lookup: map bank queues (crossbar 1)", ["u_lookup/map_bank[*].u_queue"]),
    ("lookup: map collars", ["u_lookup/map_bank[*].u_ram"]),
    ("lookup: map output buffers", ["u_lookup/map_bank[*].u_buffer"]),
    ("lookup: payload bank queues (crossbar 2)", ["u_lookup/payload_bank[*].u_queue"]),
    ("lookup: payload collars", ["u_lookup/payload_bank[*].u_ram"]),
    ("lookup: payload result registers", ["u_lookup/payload_bank[*].u_result"]),
    ("lookup: reorder buffer", ["u_lookup/u_rob"]),
    ("lookup: output stage", ["u_lookup/u_output"]),
    ("lookup: crossbar 2 requests and order, compactor", ["u_lookup"]),
    ("MBIST controller", ["u_mbist"]),
    ("top level", [""]),
]

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")


def read_areas(files):
    areas = {}
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        cell = None
        with opener(name, "rt") as text:
            for line in text:
                found = CELL.match(line)
                if found:
                    cell = found.group(1)
                    continue
                found = AREA.match(line)
                if found and cell is not None and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def read_modules(path):
    modules = {}
    current = None
    statement = ""
    with open(path) as text:
        for line in text:
            if current is None:
                found = re.match(r"^module\s+(\S+?)\s*\(", line)
                if found:
                    current = found.group(1)
                    modules[current] = []
                    statement = ""
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            statement += line
            if ";" not in line:
                continue
            found = re.match(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(", statement)
            if found and found.group(1) not in ("wire", "input", "output", "inout", "assign", "reg"):
                name = found.group(2).lstrip("\\")
                modules[current].append((found.group(1), name))
            statement = ""
    return modules


def leaf_kind(cell):
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith("fake"):
        return "macro"
    return "logic"


def flatten(modules, areas, module, prefix, out):
    for cell, name in modules[module]:
        path = prefix + name
        if cell in modules:
            flatten(modules, areas, cell, path + "/", out)
            continue
        if cell not in areas:
            sys.exit(f"unit_cells: no Liberty area for cell {cell} ({path})")
        out.append((path, cell, leaf_kind(cell), areas[cell]))


def matches(path, pattern):
    if pattern == "":
        return True
    regex = re.escape(pattern).replace(r"\*", r"[^/]*") + "/"
    return re.match(regex, path) is not None


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    netlist, top, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]
    areas = read_areas(libraries)
    modules = read_modules(netlist)
    if top not in modules:
        sys.exit(f"unit_cells: no module {top} in {netlist}")
    leaves = []
    flatten(modules, areas, top, "", leaves)

    # each leaf goes to the first row, in the order of UNITS, whose patterns
    # name the deepest instance above it
    def depth(pattern):
        return 0 if pattern == "" else pattern.count("/") + 1

    ranked = sorted(((depth(p), index, p) for index, (_, patterns) in enumerate(UNITS) for p in patterns),
                    reverse=True)
    rows = {label: {"logic": 0, "flops": 0, "buffers": 0, "area": 0.0} for label, _ in UNITS}
    totals = {"logic": 0, "flops": 0, "buffers": 0, "area": 0.0, "macros": 0}
    for path, cell, kind, area in leaves:
        if kind == "macro":
            totals["macros"] += 1
            continue
        label = None
        for _, index, pattern in ranked:
            if matches(path, pattern):
                label = UNITS[index][0]
                break
        row = rows[label]
        if kind == "logic":
            row["logic"] += 1
            totals["logic"] += 1
        else:
            row["buffers"] += 1
            totals["buffers"] += 1
        if cell.startswith(("DFF", "SDF")):
            row["flops"] += 1
            totals["flops"] += 1
        row["area"] += area
        totals["area"] += area

    width = max(len(label) for label, _ in UNITS) + 2
    rule = "=" * width + "  " + "  ".join(["=" * 11, "=" * 7, "=" * 13, "=" * 7])
    print(rule)
    print(f"{'unit':<{width}}  {'logic cells':>11}  {'flops':>7}  {'cell area um2':>13}  {'share':>7}")
    print(rule)
    for label, _ in UNITS:
        row = rows[label]
        share = 100.0 * row["logic"] / totals["logic"]
        print(f"{label:<{width}}  {row['logic']:>11,}  {row['flops']:>7,}  {row['area']:>13,.1f}  {share:>6.1f}%")
    print(f"{'total':<{width}}  {totals['logic']:>11,}  {totals['flops']:>7,}  {totals['area']:>13,.1f}  {100.0:>6.1f}%")
    print(rule)
    print()
    print(f"Buffers and ties left out: {totals['buffers']:,}. Macros: {totals['macros']}.")


if __name__ == "__main__":
    main()
