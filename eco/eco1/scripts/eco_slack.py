#!/usr/bin/env python3
"""Slack of the start's own paths on the nets that an ECO's cones read.

Reads the sign-off timing tables (sta.tsv) of the start and of the ECO for
one mode and corner, and the cone script's report. For every endpoint of
the start that the ECO did not change and whose worst path begins at a
register that the new cones read, it prints the slack before and after.
"""

import argparse
import sys


def fail(message):
    sys.exit(f"eco_slack: {message}")


def slacks(path, check):
    table = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[2] != check:
            continue
        if len(fields) < 7:
            fail(f"{path}: cannot read '{line.strip()}'")
        slack, endpoint, startpoint = float(fields[4]), fields[5], fields[6]
        if endpoint not in table or slack < table[endpoint][0]:
            table[endpoint] = (slack, startpoint)
    if not table:
        fail(f"{path}: no {check} slack")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--cone", required=True, help="the cone script's report")
    parser.add_argument("--check", choices=["setup", "hold"], required=True)
    parser.add_argument("--rows", type=int, default=10)
    args = parser.parse_args()

    leaves = set()
    changed = set()
    for line in open(args.cone):
        words = line.split()
        if len(words) == 3 and words[0] == "leaf" and words[1] == "out":
            leaves.add(words[2].rsplit("/", 1)[0])
        elif len(words) >= 2 and words[0] in ("changed", "added"):
            changed.add(words[1])
    if not leaves:
        fail(f"{args.cone} lists no leaf register")

    start = slacks(args.start, args.check)
    eco = slacks(args.eco, args.check)
    rows = []
    for endpoint, (before, origin) in start.items():
        register = endpoint.rsplit("/", 1)[0]
        if register in changed or endpoint not in eco:
            continue
        after, origin_now = eco[endpoint]
        if origin.rsplit("/", 1)[0] in leaves or origin_now.rsplit("/", 1)[0] in leaves:
            rows.append((after, before, endpoint))
    if not rows:
        fail("no endpoint starts at a register that the cones read")
    rows.sort()
    print(f"{args.check}: {len(rows)} start endpoints behind registers that the new cones read")
    print(f"{args.check}: worst {rows[0][0] * 1000:.1f} ps, largest loss "
          f"{max(before - after for after, before, _ in rows) * 1000:.1f} ps")
    print("endpoint\tstart_ps\teco_ps")
    for after, before, endpoint in rows[:args.rows]:
        print(f"{endpoint}\t{before * 1000:.1f}\t{after * 1000:.1f}")


if __name__ == "__main__":
    main()
