#!/usr/bin/env python3
"""Utilization of the core by cells, taps and macros in a placed or routed DEF."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_cells import read_def, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--target", type=float, required=True, help="percent")
parser.add_argument("--limit", type=float, required=True, help="percent")
parser.add_argument("--spare-prefix", default="spare_")
parser.add_argument("lefs", nargs="+")
options = parser.parse_args()

masters, sites = read_lef(options.lefs)
units, rows, components = read_def(options.layout)

# Core
# The core is the bounding box of the rows, as the placer takes it.
if not rows:
    sys.exit(f"utilization: FAIL, no rows in {options.layout}")
left = bottom = float("inf")
right = top = float("-inf")
for row in rows:
    if row["site"] not in sites:
        sys.exit(f"utilization: FAIL, no LEF for site {row['site']}")
    site_width, site_height = (round(size * units) for size in sites[row["site"]])
    left = min(left, row["x"])
    bottom = min(bottom, row["y"])
    right = max(right, row["x"] + (row["columns"] - 1) * row["step_x"] + site_width)
    top = max(top, row["y"] + (row["lines"] - 1) * row["step_y"] + site_height)
core_width = (right - left) / units
core_height = (top - bottom) / units
core_area = core_width * core_height

# Areas by kind
# Fillers and decaps fill what is left, so they count as free space. Spare
# cells count among the cells and are also summed apart, because the limit
# holds for the logic alone.
areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
spare_area = 0.0
spare_count = 0
unknown = set()
for name, master in components:
    if master not in masters or masters[master]["width"] is None:
        unknown.add(master)
        continue
    kind = masters[master]["class"]
    if kind == "CORE SPACER":
        continue
    area = masters[master]["width"] * masters[master]["height"]
    if kind == "BLOCK" or kind.startswith("BLOCK "):
        areas["macros"] += area
    elif kind == "CORE WELLTAP":
        areas["taps"] += area
    else:
        areas["cells"] += area
        if name.startswith(options.spare_prefix):
            spare_area += area
            spare_count += 1
if unknown:
    sys.exit(f"utilization: FAIL, no LEF size for {' '.join(sorted(unknown))}")
if areas["cells"] == 0:
    sys.exit(f"utilization: FAIL, no standard cells in {options.layout}")

used = 100.0 * sum(areas.values()) / core_area
logic = used - 100.0 * spare_area / core_area
parts = ", ".join(f"{name} {100.0 * area / core_area:.1f}%" for name, area in areas.items())
print(f"utilization: {options.layout}: core {core_width:.3f} x {core_height:.3f} um ({parts})")
print(f"utilization: {logic:.2f}% without the {spare_count} spare cells ({used:.2f}% with them) "
      f"against the target of {options.target:g}%, {logic - options.target:+.1f} points")
if logic > options.limit:
    print(f"utilization: FAIL, {logic:.1f}% is over the limit of {options.limit:g}%")
    sys.exit(1)
print(f"utilization: PASS, {logic:.1f}% is within the limit of {options.limit:g}%")
