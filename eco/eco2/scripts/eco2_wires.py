#!/usr/bin/env python3
"""Compare two DEF files of one design net by net."""

import argparse
import re
import signal
import sys

SECTION_START = re.compile(r"^([A-Z]+) (\d+) ;$")
WIRING_START = re.compile(r"\n\s+\+ (ROUTED|FIXED|COVER|NOSHIELD) ")


def read_def(path):
    """Header lines and the text of each section, by section name."""
    header = []
    sections = {}
    name = None
    body = []
    with open(path) as stream:
        for line in stream:
            if name is None:
                match = SECTION_START.match(line.rstrip("\n"))
                if match and match.group(1) not in ("VERSION", "UNITS"):
                    name = match.group(1)
                    body = [line]
                elif line.strip() != "END DESIGN":
                    header.append(line)
                continue
            body.append(line)
            if line.rstrip("\n") == f"END {name}":
                sections[name] = body
                name = None
    if name is not None:
        sys.exit(f"{path}: section {name} has no end")
    return header, sections


def entries(lines):
    """Statements of a section by name, from its '- NAME' lines."""
    found = {}
    order = []
    current = None
    for line in lines[1:-1]:
        if line.startswith("    - "):
            current = line.split()[1]
            if current in found:
                sys.exit(f"net {current} appears twice")
            found[current] = [line]
            order.append(current)
        elif current is not None:
            found[current].append(line)
    return {name: "".join(text) for name, text in found.items()}, order


def split_net(text):
    """Pins and properties, and wiring, of one net statement."""
    text = text.rstrip()
    if text.endswith(";"):
        text = text[:-1].rstrip()
    match = WIRING_START.search(text)
    if match is None:
        return text, ""
    return text[: match.start()], text[match.start():]


def pin_count(head):
    return len(re.findall(r"\( (?:PIN )?\S+ \S+ \)", head))


def compare_nets(old, new):
    """Names of nets whose wiring changed, whose pins changed, and those in one file only."""
    wiring, pins = [], []
    for name in sorted(old.keys() & new.keys()):
        if old[name] == new[name]:
            continue
        old_head, old_wiring = split_net(old[name])
        new_head, new_wiring = split_net(new[name])
        if old_wiring != new_wiring:
            wiring.append(name)
        if old_head != new_head:
            pins.append(name)
    return wiring, pins, sorted(old.keys() - new.keys()), sorted(new.keys() - old.keys())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument(
        "--route",
        help="file of the nets, one a line, that may change and must be present and routed where "
        "they have two pins or more; the run then fails if any other net, special net or section changed",
    )
    parser.add_argument("--allow", nargs="*", default=[], help="files of further nets that may change or vanish")
    parser.add_argument("--list", help="file that gets the names of the changed nets")
    args = parser.parse_args()

    old_header, old_sections = read_def(args.old)
    new_header, new_sections = read_def(args.new)
    for path, sections in ((args.old, old_sections), (args.new, new_sections)):
        if "NETS" not in sections:
            sys.exit(f"{path}: no NETS section")
    problems = []

    # Nets
    old_nets, _ = entries(old_sections["NETS"])
    new_nets, new_order = entries(new_sections["NETS"])
    wiring, pins, gone, added = compare_nets(old_nets, new_nets)
    changed = sorted(set(wiring) | set(pins) | set(gone) | set(added))
    print(f"NETS: {len(old_nets)} in {args.old}, {len(new_nets)} in {args.new}")
    print(f"  wiring changed: {len(wiring)}")
    print(f"  pins changed: {len(pins)}")
    print(f"  only in {args.old}: {len(gone)} {' '.join(gone[:10])}")
    print(f"  only in {args.new}: {len(added)} {' '.join(added[:10])}")
    print(f"  changed in all: {len(changed)}")
    if args.list:
        with open(args.list, "w") as stream:
            stream.writelines(name + "\n" for name in changed)

    # Special nets
    old_special, _ = entries(old_sections.get("SPECIALNETS", ["", ""]))
    new_special, _ = entries(new_sections.get("SPECIALNETS", ["", ""]))
    special_same = old_sections.get("SPECIALNETS") == new_sections.get("SPECIALNETS")
    special_wiring, special_pins, special_gone, special_added = compare_nets(old_special, new_special)
    special_changed = sorted(set(special_wiring) | set(special_pins) | set(special_gone) | set(special_added))
    if special_same:
        print("SPECIALNETS: identical")
    else:
        print(f"SPECIALNETS: differ, {len(special_changed)} nets: {' '.join(special_changed[:10])}")
        problems.append("special nets differ")

    # Other sections
    if old_header != new_header:
        print("header (rows, tracks, die): differs")
        problems.append("header differs")
    for name in sorted((old_sections.keys() | new_sections.keys()) - {"NETS", "SPECIALNETS"}):
        old_lines = old_sections.get(name)
        new_lines = new_sections.get(name)
        if old_lines == new_lines:
            print(f"{name}: identical")
        elif old_lines and new_lines and name == "GROUPS" and group_members(old_lines) == group_members(new_lines):
            print(f"{name}: same members, in another order")
        else:
            print(f"{name}: differs")
            problems.append(f"section {name} differs")

    if args.route:
        with open(args.route) as stream:
            routed = {line.strip() for line in stream if line.strip()}
        allowed = set(routed)
        for path in args.allow:
            with open(path) as stream:
                allowed.update(line.strip() for line in stream if line.strip())
        outside = [name for name in changed if name not in allowed]
        print(f"changed outside the {len(allowed)} listed nets: {len(outside)} {' '.join(outside[:20])}")
        if outside:
            problems.append(f"{len(outside)} nets outside the lists changed")
        missing = sorted(routed - new_nets.keys())
        if missing:
            print(f"nets to route missing from {args.new}: {' '.join(missing)}")
            problems.append(f"{len(missing)} nets to route are missing")
        unrouted = [
            name for name in sorted(routed & new_nets.keys())
            if pin_count(split_net(new_nets[name])[0]) > 1 and not split_net(new_nets[name])[1]
        ]
        if unrouted:
            print(f"nets to route without wiring: {' '.join(unrouted)}")
            problems.append(f"{len(unrouted)} nets to route have no wiring")

    if problems:
        print("FAIL: " + "; ".join(problems))
        return 1
    print("PASS" if args.route else "done")
    return 0


def group_members(lines):
    """Members of each group, as sets."""
    groups, _ = entries(lines)
    return {name: frozenset(text.split()[2:]) for name, text in groups.items()}


if __name__ == "__main__":
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    sys.exit(main())
