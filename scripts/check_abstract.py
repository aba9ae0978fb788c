#!/usr/bin/env python3
"""The block's abstract held to its routed DEF: outline, signal pins, supply pins and obstructions."""

import argparse
import re
import sys

TOKEN = re.compile(r'"[^"]*"|\S+')
WIRE = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW) (\S+)")

# Pin shapes are turned about their placement point as the DEF orientation says.
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Tokens:
    def __init__(self, path):
        self.words = []
        with open(path) as stream:
            for line in stream:
                self.words += TOKEN.findall(line.split("#", 1)[0])
        self.position = 0

    def more(self):
        return self.position < len(self.words)

    def next(self):
        word = self.words[self.position]
        self.position += 1
        return word

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def skip_block(self, name):
        while not (self.next() == "END" and self.next() == name):
            pass


def read_geometry(tokens, shapes, layers, odd):
    """PORT or OBS body: (layer, rect in um) pairs, up to its END."""
    layer = None
    while (word := tokens.next()) != "END":
        words = tokens.statement()
        if word == "LAYER":
            layer = words[0]
            layers.add(layer)
        elif word == "RECT":
            if words[0] == "MASK":
                words = words[2:]
            shapes.append((layer, tuple(float(value) for value in words[:4])))
        elif word in ("POLYGON", "VIA"):
            odd.append(word)


def read_lef(paths):
    """Layer types in order, and every macro with its pins, obstructions and layers."""
    layers = []
    macros = {}
    units = None
    for path in paths:
        tokens = Tokens(path)
        while tokens.more():
            word = tokens.next()
            if word == "END":
                tokens.next()
            elif word == "UNITS":
                while (word := tokens.next()) != "END":
                    words = tokens.statement()
                    if word == "DATABASE":
                        units = int(words[1])
                tokens.next()
            elif word in ("PROPERTYDEFINITIONS", "SPACING"):
                tokens.skip_block(word)
            elif word == "LAYER":
                name = tokens.next()
                kind = None
                while (word := tokens.next()) != "END":
                    words = tokens.statement()
                    if word == "TYPE":
                        kind = words[0]
                tokens.next()
                layers.append((name, kind))
            elif word in ("VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
                tokens.skip_block(tokens.next())
            elif word == "MACRO":
                name = tokens.next()
                macros[name] = read_macro(tokens, name)
            else:
                tokens.statement()
    return layers, macros, units


def read_macro(tokens, name):
    macro = {"class": "", "size": None, "origin": (0.0, 0.0), "pins": {}, "obs": [], "layers": set(), "odd": []}
    while (word := tokens.next()) != "END":
        if word == "PIN":
            pin_name = tokens.next()
            pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
            while (word := tokens.next()) != "END":
                if word == "PORT":
                    read_geometry(tokens, pin["shapes"], macro["layers"], macro["odd"])
                    continue
                words = tokens.statement()
                if word in ("DIRECTION", "USE"):
                    pin[word.lower()] = words[0]
            tokens.next()
            macro["pins"][pin_name] = pin
        elif word == "OBS":
            read_geometry(tokens, macro["obs"], macro["layers"], macro["odd"])
        else:
            words = tokens.statement()
            if word == "CLASS":
                macro["class"] = " ".join(words)
            elif word == "SIZE":
                macro["size"] = (float(words[0]), float(words[2]))
            elif word == "ORIGIN":
                macro["origin"] = (float(words[0]), float(words[1]))
    if tokens.next() != name:
        sys.exit(f"abstract: FAIL, MACRO {name} does not end with its name")
    return macro


def def_statements(stream, end):
    """Statements of one DEF section, joined across lines, up to END <section>."""
    statement = []
    for line in stream:
        words = line.split()
        if words[:2] == ["END", end]:
            return
        statement += words
        if statement and statement[-1] == ";":
            yield statement
            statement = []


def points_of(words, start):
    """Points ( x y [extension] ) from words[start] on, '*' repeating the last value."""
    points = []
    index = start
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        values = words[index + 1:close]
        x = points[-1][0] if values[0] == "*" else int(values[0])
        y = points[-1][1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) > 2 else 0
        points.append((x, y, extension))
        index = close + 1
    return points, index


def read_pin(words):
    """Name, net, direction, use and absolute shapes of one PINS statement."""
    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "special": False, "shapes": [], "odd": []}
    ports = [[]]
    index = 2
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else None
        if word != "+":
            index += 1
        elif following in ("DIRECTION", "USE"):
            pin[following.lower()] = words[index + 2]
            index += 3
        elif following == "SPECIAL":
            pin["special"] = True
            index += 2
        elif following == "PORT":
            if ports[-1]:
                ports.append([])
            index += 2
        elif following == "LAYER":
            layer = words[index + 2]
            index += 3
            while words[index] != "(":
                index += 2
            (low, high), index = points_of(words, index)
            ports[-1].append(("shape", layer, low[:2], high[:2]))
        elif following in ("PLACED", "FIXED", "COVER"):
            (point,), index = points_of(words, index + 2)
            ports[-1].append(("place", point[:2], words[index]))
            index += 1
        elif following in ("POLYGON", "VIA"):
            pin["odd"].append(following)
            index += 2
        else:
            index += 2
    for port in ports:
        places = [entry for entry in port if entry[0] == "place"]
        if not places:
            continue
        _, (origin_x, origin_y), orientation = places[0]
        turn = TURNS[orientation]
        for entry in port:
            if entry[0] != "shape":
                continue
            _, layer, low, high = entry
            corners = [turn(*low), turn(*high)]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return pin


def read_straps(words):
    """Special wires of one SPECIALNETS statement as (layer, rect)."""
    shapes = []
    index = 0
    while index < len(words):
        if not (words[index] == "NEW" or (words[index] in ("ROUTED", "FIXED", "COVER") and words[index - 1] == "+")):
            index += 1
            continue
        layer, width = words[index + 1], int(words[index + 2])
        index += 3
        while index + 1 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        points, index = points_of(words, index)
        half = width / 2
        for (x1, y1, extension1), (x2, y2, extension2) in zip(points, points[1:]):
            if x1 == x2:
                low, high = sorted(((y1, extension1), (y2, extension2)))
                shapes.append((layer, (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])))
            elif y1 == y2:
                low, high = sorted(((x1, extension1), (x2, extension2)))
                shapes.append((layer, (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)))
    return shapes


def read_def(path):
    layout = {"design": None, "units": None, "die": None, "masters": set(), "pins": {},
              "straps": {}, "wire_layers": set()}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                layout["design"] = words[1]
            elif words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                corners, _ = points_of(words, 1)
                layout["die"] = corners
            elif words[0] == "COMPONENTS":
                for statement in def_statements(stream, "COMPONENTS"):
                    layout["masters"].add(statement[2])
            elif words[0] == "PINS":
                for statement in def_statements(stream, "PINS"):
                    pin = read_pin(statement)
                    layout["pins"][pin["name"]] = pin
            elif words[0] == "SPECIALNETS":
                for statement in def_statements(stream, "SPECIALNETS"):
                    shapes = read_straps(statement)
                    layout["straps"][statement[1]] = shapes
                    layout["wire_layers"].update(layer for layer, _ in shapes)
            elif words[0] == "NETS":
                for line in stream:
                    if line.startswith("END NETS"):
                        break
                    layout["wire_layers"].update(WIRE.findall(line))
    return layout


def in_units(rect, units):
    return tuple(round(value * units) for value in rect)


def microns(rect, units):
    return "(" + " ".join(f"{value / units:.3f}" for value in rect) + ")"


def described(shapes, units):
    return ", ".join(f"{layer} {microns(rect, units)}" for layer, rect in shapes) or "nothing"


def uncovered(rects, box):
    """Area of box that the rects leave open, in square DEF units."""
    xs = sorted({box[0], box[2]} | {min(max(value, box[0]), box[2]) for rect in rects for value in (rect[0], rect[2])})
    open_area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        reach = box[1]
        covered = 0
        for bottom, top in spans:
            bottom, top = max(bottom, reach), min(top, box[3])
            if top > bottom:
                covered += top - bottom
                reach = top
        open_area += (right - left) * (box[3] - box[1] - covered)
    return open_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the abstract")
    parser.add_argument("--def", dest="layout", required=True, help="the routed layout")
    parser.add_argument("lefs", nargs="+", help="technology, cell and macro LEFs")
    options = parser.parse_args()

    problems = []
    layout = read_def(options.layout)
    units = layout["units"]
    layer_kinds, masters, _ = read_lef(options.lefs)
    routing = [name for name, kind in layer_kinds if kind == "ROUTING"]
    _, views, lef_units = read_lef([options.lef])
    design = layout["design"]
    if design not in views:
        sys.exit(f"abstract: FAIL, no MACRO {design} in {options.lef}")
    macro = views[design]

    # Outline
    # The DEF's die must be a rectangle at the origin, so that the abstract's
    # pins and the DEF's share coordinates.
    die = layout["die"]
    if die is None or len(die) != 2 or die[0][:2] != (0, 0):
        sys.exit(f"abstract: FAIL, the die of {options.layout} is no rectangle at the origin: {die}")
    die = (0, 0, die[1][0], die[1][1])
    width, height = die[2] / units, die[3] / units
    if macro["size"] is None or tuple(round(value * units) for value in macro["size"]) != die[2:]:
        size = " x ".join(f"{value:.3f}" for value in macro["size"] or ())
        problems.append(("outline", f"SIZE {size or 'missing'}, the die is {width:.3f} x {height:.3f} um"))
    if macro["origin"] != (0.0, 0.0):
        problems.append(("outline", f"ORIGIN {macro['origin']}, not 0 0"))
    if macro["class"] != "BLOCK":
        problems.append(("outline", f"CLASS {macro['class']}, not BLOCK"))
    if lef_units is not None and lef_units != units:
        problems.append(("outline", f"{lef_units} database units a micron, the DEF has {units}"))
    if macro["odd"]:
        problems.append(("outline", f"shapes that this check does not read: {' '.join(sorted(set(macro['odd'])))}"))
    print(f"abstract: outline {width:.3f} x {height:.3f} um")

    # Signal pins
    signal = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    edges = {}
    moved = []
    for name, pin in sorted(signal.items()):
        lef_pin = macro["pins"].get(name)
        if lef_pin is None:
            problems.append(("pin", f"no pin {name}"))
            continue
        if lef_pin["direction"] != pin["direction"]:
            problems.append(("pin", f"{name} is {lef_pin['direction']}, the DEF has {pin['direction']}"))
        if pin["odd"]:
            problems.append(("pin", f"{name} has shapes in the DEF that this check does not read"))
        wanted = sorted(pin["shapes"])
        found = sorted((layer, in_units(rect, units)) for layer, rect in lef_pin["shapes"])
        if found != wanted:
            moved.append(name)
            problems.append(("pin", f"{name} is at {described(found, units)}, the DEF has it at {described(wanted, units)}"))
            continue
        for layer, rect in found:
            sides = [side for side, touches in (("west", rect[0] == die[0]), ("east", rect[2] == die[2]),
                                               ("south", rect[1] == die[1]), ("north", rect[3] == die[3])) if touches]
            inside = die[0] <= rect[0] and die[1] <= rect[1] and rect[2] <= die[2] and rect[3] <= die[3]
            if not sides or not inside:
                problems.append(("pin", f"{name} on {layer} {microns(rect, units)} is not on the die edge"))
                continue
            key = (sides[0], layer)
            edges[key] = edges.get(key, 0) + 1
    extra = sorted(name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND") and name not in signal)
    if extra:
        problems.append(("pin", f"{len(extra)} pins that the DEF lacks: {' '.join(extra[:10])}"))
    if not signal:
        problems.append(("pin", f"no signal pins in {options.layout}"))
    spread = ", ".join(f"{count} on the {side} edge on {layer}" for (side, layer), count in sorted(edges.items()))
    print(f"abstract: {len(signal) - len(moved)} of {len(signal)} signal pins as in the DEF ({spread})")

    # Supply pins
    # The chip's grid meets the block on the top layer of each supply net's
    # straps, and there the abstract's pin must have exactly the straps.
    order = {name: level for level, name in enumerate(routing)}
    supplies = {name: pin for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if not supplies:
        problems.append(("supply", f"no supply pins in {options.layout}"))
    for name, pin in sorted(supplies.items()):
        straps = layout["straps"].get(name, [])
        top = max((layer for layer, _ in straps if layer in order), key=order.get, default=None)
        lef_pin = macro["pins"].get(name)
        if top is None:
            problems.append(("supply", f"{name} has no straps in the DEF"))
            continue
        if lef_pin is None or lef_pin["use"] != pin["use"]:
            problems.append(("supply", f"no {pin['use']} pin {name}"))
            continue
        wanted = {rect for layer, rect in straps if layer == top}
        found = {in_units(rect, units) for layer, rect in lef_pin["shapes"] if layer == top}
        other = sorted({layer for layer, _ in lef_pin["shapes"]} - {top})
        if other:
            problems.append(("supply", f"{name} has shapes on {' '.join(other)} as well as on {top}"))
        for rect in sorted(wanted - found):
            problems.append(("supply", f"{name} strap {top} {microns(rect, units)} has no pin shape"))
        for rect in sorted(found - wanted):
            problems.append(("supply", f"{name} pin shape {top} {microns(rect, units)} is no strap"))
        if wanted == found:
            print(f"abstract: {name} on its {len(wanted)} {top} straps")

    # Obstructions
    # Every routing layer with a wire, a pin or a cell shape in the block must
    # be blocked over the whole die, so that the chip routes nothing across it.
    used = set(layout["wire_layers"])
    used.update(layer for pin in layout["pins"].values() for layer, _ in pin["shapes"])
    unknown = sorted(layout["masters"] - set(masters))
    if unknown:
        problems.append(("obstruction", f"no LEF for {' '.join(unknown[:10])}"))
    for master in layout["masters"] & set(masters):
        used.update(masters[master]["layers"])
    used = [layer for layer in routing if layer in used]
    for layer in used:
        rects = [in_units(rect, units) for shape_layer, rect in macro["obs"] if shape_layer == layer]
        left_open = uncovered(rects, die) / (units * units)
        if not rects:
            problems.append(("obstruction", f"no obstruction on {layer}"))
        elif left_open > 0:
            problems.append(("obstruction", f"the obstruction on {layer} leaves {left_open:.3f} um2 of the die open"))
    print(f"abstract: routing layers in use: {' '.join(used)}")

    # At most ten problems of each kind are shown.
    shown = {}
    for kind, problem in problems:
        shown[kind] = shown.get(kind, 0) + 1
        if shown[kind] <= 10:
            print(f"abstract: {problem}")
    for kind, count in shown.items():
        if count > 10:
            print(f"abstract: {count - 10} more {kind} problems")
    if problems:
        print(f"abstract: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''} in {options.lef}")
        sys.exit(1)
    print(f"abstract: PASS, {options.lef} matches {options.layout}")


if __name__ == "__main__":
    main()
