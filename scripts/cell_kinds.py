#!/usr/bin/env python3
"""Standard-cell count and area by kind in one or more placed or routed DEFs, side by side."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_cells import read_def, read_lef

# kind by master name, first match wins
KINDS = [
    ("spare cells", None),
    ("clock tree buffers", None),
    ("hold delay cells", re.compile(r"^HB\d")),
    ("scan flops", re.compile(r"^SDF")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers", re.compile(r"^BUF")),
    ("inverters", re.compile(r"^INV")),
    ("ties", re.compile(r"^TIE")),
    ("taps", re.compile(r"^TAPCELL")),
    ("other logic", re.compile(r".")),
]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layouts", action="append", required=True, metavar="NAME=DEF")
parser.add_argument("--spare-prefix", default="spare_")
parser.add_argument("lefs", nargs="+")
options = parser.parse_args()

masters, sites = read_lef(options.lefs)


def kind_of(instance, master):
    if instance.startswith(options.spare_prefix):
        return "spare cells"
    if instance.startswith(("clkbuf", "clkload")) or "_clock_tap" in instance or instance.startswith("late_clock"):
        return "clock tree buffers"
    for kind, pattern in KINDS:
        if pattern is not None and pattern.search(master):
            return kind
    return "other logic"


columns = []
for entry in options.layouts:
    name, path = entry.split("=", 1)
    units, rows, components = read_def(path)
    counts = {kind: [0, 0.0, 0] for kind, _ in KINDS}
    slvt = 0
    for instance, master in components:
        if master not in masters or masters[master]["width"] is None:
            sys.exit(f"cell kinds: no LEF size for {master}")
        kind = masters[master]["class"]
        if kind == "CORE SPACER" or kind == "BLOCK" or kind.startswith("BLOCK "):
            continue
        area = masters[master]["width"] * masters[master]["height"]
        entry = counts[kind_of(instance, master)]
        entry[0] += 1
        entry[1] += area
        entry[2] += master.endswith("_SL")
        slvt += master.endswith("_SL")
    columns.append((name, counts, slvt))

# count, area and SLVT count of each kind, one column group a layout
header = f"{'kind':<20}" + "".join(f"{name:>30}" for name, _, _ in columns)
print(header)
for kind, _ in KINDS:
    line = f"{kind:<20}"
    for _, counts, _ in columns:
        count, area, slvt_count = counts[kind]
        line += f"{count:>8} {area:>9.1f} um2 {slvt_count:>7} SL"
    print(line)
line = f"{'total':<20}"
for _, counts, slvt in columns:
    line += f"{sum(c[0] for c in counts.values()):>8} {sum(c[1] for c in counts.values()):>9.1f} um2 {slvt:>7} SL"
print(line)
line = f"{'SLVT share':<20}"
for _, counts, slvt in columns:
    line += f"{100.0 * slvt / sum(c[0] for c in counts.values()):>29.1f}%"
print(line)
