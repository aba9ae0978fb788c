#!/usr/bin/env python3
"""Keep the parasitics of the nets that an ECO left alone.

Reads a SPEF file and a list of every net's pins in the changed database
(NET, a tab, then INSTANCE:PIN and PORT names), and writes the SPEF without
the nets whose pins differ or that are gone. The timing tool then estimates
those nets from the placement.
"""

import argparse
import sys


def fail(message):
    sys.exit(f"eco_spef: {message}")


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--connections", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kept", required=True, help="file for the names of the kept nets")
    args = parser.parse_args()

    wanted = {}
    for line in open(args.connections):
        if not line.strip() or line.startswith("#"):
            continue
        net, _, pins = line.rstrip("\n").partition("\t")
        wanted[plain(net)] = frozenset(plain(pin) for pin in pins.split())
    if not wanted:
        fail(f"no nets in {args.connections}")

    names = {}
    kept = []
    dropped = []
    with open(args.spef) as spef, open(args.out, "w") as out:
        section = None
        block = []
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
            if section == "names" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                index, _, name = line.rstrip("\n").partition(" ")
                names[index] = plain(name)
            if line.startswith("*D_NET"):
                block = [line]
                continue
            if block:
                block.append(line)
                if not line.startswith("*END"):
                    continue
                net = block[0].split()[1]
                net = plain(names.get(net, net))
                pins = set()
                in_conn = False
                for entry in block:
                    if entry.startswith("*CONN"):
                        in_conn = True
                    elif entry.startswith("*CAP") or entry.startswith("*RES"):
                        in_conn = False
                    elif in_conn and entry.startswith(("*P ", "*I ")):
                        pin = entry.split()[1]
                        if entry.startswith("*I "):
                            instance, _, terminal = pin.rpartition(":")
                            pin = plain(names.get(instance, instance)) + ":" + terminal
                        else:
                            pin = plain(names.get(pin, pin))
                        pins.add(pin)
                if wanted.get(net) == pins:
                    out.writelines(block)
                    kept.append(net)
                else:
                    dropped.append(net)
                block = []
                continue
            out.write(line)
    if not kept:
        fail(f"no net of {args.spef} is left as it was")
    with open(args.kept, "w") as out:
        out.writelines(name + "\n" for name in sorted(kept))
    print(f"eco_spef: {args.spef}: {len(kept)} nets kept, {len(dropped)} dropped")


if __name__ == "__main__":
    main()
