#!/usr/bin/env python3
"""Keep the parasitics of the nets that an ECO left alone.

Reads a SPEF file and lists of every net's pins in the start's and in the
changed database (NET, a tab, then INSTANCE:PIN and PORT names). A net is
kept when its pins are those of the start. The script writes the names of
the kept nets, and the SPEF without the others, which the timing tool then
estimates. Kept nets that the SPEF lacks (nets without loads) are kept all
the same.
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
    parser.add_argument("--start", required=True, help="pins of every net of the start")
    parser.add_argument("--connections", required=True, help="pins of every net now")
    parser.add_argument("--out", required=True)
    parser.add_argument("--kept", required=True, help="file for the names of the kept nets")
    args = parser.parse_args()

    def read_connections(path):
        nets = {}
        for line in open(path):
            if not line.strip() or line.startswith("#"):
                continue
            net, _, pins = line.rstrip("\n").partition("\t")
            nets[plain(net)] = frozenset(plain(pin) for pin in pins.split())
        if not nets:
            fail(f"no nets in {path}")
        return nets

    start = read_connections(args.start)
    wanted = read_connections(args.connections)
    unchanged = {net for net, pins in wanted.items() if start.get(net) == pins}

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
                if net in unchanged and wanted[net] == pins:
                    out.writelines(block)
                    kept.append(net)
                else:
                    dropped.append(net)
                block = []
                continue
            out.write(line)
    if not kept:
        fail(f"no net of {args.spef} is left as it was")
    missing = sorted(unchanged - set(kept) - set(dropped))
    with open(args.kept, "w") as out:
        out.writelines(name + "\n" for name in sorted(kept + missing))
    print(f"eco_spef: {args.spef}: {len(kept)} nets kept, {len(dropped)} dropped, "
          f"{len(missing)} unchanged nets without parasitics kept")


if __name__ == "__main__":
    main()
