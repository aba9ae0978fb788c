#!/usr/bin/env python3
"""Put the changed nets' wiring from a held route into the edited DEF."""

import re
import sys

NET_START = "    - "


def net_name(line):
    return line.split()[1]


def read_lines(path):
    with open(path) as stream:
        return stream.readlines()


def section_bounds(lines, name, path):
    """Index of the first line of a section and of its END line."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;$", line.rstrip("\n")):
            start = index
        elif start is not None and line.rstrip("\n") == f"END {name}":
            end = index
            break
    if start is None or end is None:
        sys.exit(f"{path}: no {name} section")
    return start, end


def net_statements(lines, start, end):
    """Text of each net of a NETS section, by name."""
    found = {}
    current = None
    for line in lines[start + 1 : end]:
        if line.startswith(NET_START):
            current = net_name(line)
            found[current] = [line]
        elif current is not None:
            found[current].append(line)
    return found


def pins_part(statement):
    """The statement up to its wiring, without the closing semicolon."""
    text = "".join(statement).rstrip()
    if text.endswith(";"):
        text = text[:-1].rstrip()
    match = re.search(r"\n\s+\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text)
    return text if match is None else text[: match.start()]


def via_names(lines, path):
    """Names of the vias that the VIAS section defines, and their statements."""
    start, end = section_bounds(lines, "VIAS", path)
    found = {}
    current = None
    for line in lines[start + 1 : end]:
        if line.startswith(NET_START):
            current = net_name(line)
            found[current] = [line]
        elif current is not None:
            found[current].append(line)
    return found


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eco_splice.py EDITED_DEF ROUTED_DEF NET_LIST OUTPUT_DEF")
    edited_path, routed_path, list_path, output_path = sys.argv[1:]
    edited = read_lines(edited_path)
    routed = read_lines(routed_path)
    with open(list_path) as stream:
        changed = [line.strip() for line in stream if line.strip()]

    edited_start, edited_end = section_bounds(edited, "NETS", edited_path)
    routed_start, routed_end = section_bounds(routed, "NETS", routed_path)
    edited_nets = net_statements(edited, edited_start, edited_end)
    routed_nets = net_statements(routed, routed_start, routed_end)

    # A routed net must join exactly the pins that the edit gave it.
    for name in changed:
        if name not in edited_nets or name not in routed_nets:
            sys.exit(f"net {name} is missing from {edited_path if name not in edited_nets else routed_path}")
        if pins_part(edited_nets[name]) != pins_part(routed_nets[name]):
            sys.exit(f"net {name} has other pins in {routed_path} than in {edited_path}")

    # Vias that the new wiring uses must be defined in the output.
    edited_vias = via_names(edited, edited_path)
    routed_vias = via_names(routed, routed_path)
    used = set()
    for name in changed:
        used.update(re.findall(r"\) (\S+)(?: [NSEFW]+)?\s*$", "".join(routed_nets[name]), re.M))
    new_vias = sorted(name for name in used if name in routed_vias and name not in edited_vias)
    if any(routed_vias[name] != edited_vias[name] for name in used if name in routed_vias and name in edited_vias):
        sys.exit("a via used by the new wiring is defined differently in the two files")

    # Output
    replaced = set(changed)
    output = []
    current = None
    vias_start, vias_end = section_bounds(edited, "VIAS", edited_path)
    for index, line in enumerate(edited):
        if index == vias_start and new_vias:
            count = int(line.split()[1]) + len(new_vias)
            output.append(f"VIAS {count} ;\n")
            continue
        if index == vias_end:
            for name in new_vias:
                output.extend(routed_vias[name])
        if edited_start < index < edited_end:
            if line.startswith(NET_START):
                current = net_name(line)
                if current in replaced:
                    output.extend(routed_nets[current])
            if current in replaced:
                continue
        output.append(line)
    with open(output_path, "w") as stream:
        stream.writelines(output)
    print(f"spliced {len(changed)} nets into {output_path}, {len(new_vias)} vias added")


if __name__ == "__main__":
    main()
