#!/usr/bin/env python3
"""Frozen-layout table of an ECO, from the start's and the final DEF.

Every start cell must still stand where it stood, with its master, unless
the ECO's cone step removed it as a dead gate. Fill is left out, as the
sign-off command leaves it out. The table excepts the removed gates and the
added flops, the only changes that the frozen check should see.
"""

import argparse
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
FILL = ("FILLER", "DECAP")


def fail(message):
    sys.exit(f"eco_frozen: {message}")


def plain(name):
    return name.replace("\\", "")


def components(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        fail(f"{path}: no COMPONENTS section")
    cells = {}
    entries = [entry for entry in match.group(2).split(";") if entry.strip()]
    for entry in entries:
        found = COMPONENT.search(entry)
        if not found:
            fail(f"{path}: cannot read component '{entry.strip()[:80]}'")
        name, master, x, y, orientation = found.groups()
        if not master.startswith(FILL):
            cells[plain(name)] = (master, int(x), int(y), orientation)
    if len(entries) != int(match.group(1)):
        fail(f"{path}: {len(entries)} components where the header says {match.group(1)}")
    return cells


def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="start DEF, as the frozen table names it")
    parser.add_argument("--final", required=True)
    parser.add_argument("--cells", required=True, help="the cone step's list of added and removed cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    swept = set()
    for line in open(args.cells):
        words = line.split()
        if len(words) == 3 and words[0] == "removed":
            swept.add(words[1])
    if not swept:
        fail(f"{args.cells} lists no removed cell")

    removed = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    unexplained = [name for name in removed if name not in swept]
    if unexplained:
        fail(f"{len(unexplained)} start cells are gone that the cone step did not remove, such as {unexplained[0]}")
    moved = [name for name in start if name in final and start[name][1:] != final[name][1:]]
    if moved:
        fail(f"{len(moved)} start cells moved, such as {moved[0]}")
    resized = [name for name in start if name in final and start[name][0] != final[name][0]]
    if resized:
        fail(f"{len(resized)} start cells changed their master, such as {resized[0]}")
    flops = [name for name in added if final[name][0].startswith(("SDF", "DFF"))]
    if not flops:
        fail("no flop was added")

    with open(args.out, "w") as out:
        out.write("# Frozen layout of ECO 1. Written by scripts/eco_frozen.py from the\n")
        out.write(f"# start and final DEFs and {args.cells}; do not edit.\n")
        out.write(f"# {len(added)} cells added, {len(removed)} removed, none resized or moved.\n")
        out.write("[frozen]\n")
        out.write(f"start = {toml_string(args.start)}\n")
        out.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        out.write('layers = ["V7", "M8", "V8", "M9"]\n')
        out.write('reason = "the probe stall counter goes into the routed layout of Release 1.2 as a functional ECO: '
                  'the old data cones of the registers that it changes are removed, and its flops join the chains '
                  'and the clock tree"\n')
        out.write("except = [\n")
        out.write(f"  # {len(flops)} flops of the new counter, new sinks of the clock tree\n")
        for name in flops:
            out.write(f"  {toml_string(name)},\n")
        out.write(f"  # {len(removed)} gates of the old data cones of the changed registers, dead once\n")
        out.write("  # the new cones drive them\n")
        for name in removed:
            out.write(f"  {toml_string(name)},\n")
        out.write("]\n")
    print(f"eco_frozen: {len(added)} cells added ({len(flops)} flops), {len(removed)} removed, "
          "none resized or moved")


if __name__ == "__main__":
    main()
