"""Cells, rows and masters of a DEF, with the sizes and classes of its LEFs."""

import sys


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        pin = None
        in_properties = False
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif in_properties:
                    in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] in ("MACRO", "SITE") and len(words) > 1 and name is None:
                    kind, name = words[0], words[1]
                    if kind == "MACRO":
                        masters[name] = {"class": "", "width": None, "height": None, "pins": {}}
                elif name is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                    pin = None

                # Pins
                elif kind == "MACRO" and name is not None and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin is not None and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                    masters[name]["pins"][pin][words[0].lower()] = words[1].rstrip(";")

                elif name is not None and words[0] == "CLASS" and kind == "MACRO":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name is not None and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        masters[name]["width"], masters[name]["height"] = size
                    else:
                        sites[name] = size
    return masters, sites


def read_def(path):
    """Return the DEF's units per micron, rows and (instance, master) pairs."""
    units = None
    rows = []
    components = []
    expected = None
    in_components = False
    statement = ""
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    in_components = False
                    continue
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parts = statement.split()
                    if parts[0] == "-":
                        components.append((parts[1], parts[2]))
                    statement = ""
            elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "ROW":
                rows.append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                             "columns": int(words[7]), "lines": int(words[9]),
                             "step_x": int(words[11]), "step_y": int(words[12])})
            elif words[0] == "COMPONENTS":
                expected = int(words[1])
                in_components = True
    if units is None:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS")
    if expected is None or expected != len(components):
        sys.exit(f"{path}: COMPONENTS lists {expected} but {len(components)} were read")
    return units, rows, components
