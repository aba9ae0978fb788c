# Picture of a metal-only ECO on its routed DEF (klayout -zz -r)
# PICTURE_DEF is the final DEF, PICTURE_NETS the changed nets and
# PICTURE_SPARES the table of used spare pins; PICTURE_WINDOW "x0 y0 x1 y1"
# in um draws part of the die.

import os
import re

import klayout.db as db
import klayout.lay as lay

final_def = os.environ["PICTURE_DEF"]
output = os.environ["PICTURE_OUT"]
lefs = os.environ["PICTURE_LEFS"].split()
width_pixels = int(os.environ.get("PICTURE_PIXELS", "1200"))
window = [float(value) for value in os.environ.get("PICTURE_WINDOW", "").split()]
changed = {line.strip() for line in open(os.environ["PICTURE_NETS"]) if line.strip()}
used = {line.split("\t")[0] for line in open(os.environ["PICTURE_SPARES"]) if line.strip()}
if not changed or not used:
    raise SystemExit("eco2_picture: no changed net or no used spare")

sizes = {}
for path in lefs:
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))
            name = None

text = open(final_def).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


# Cells
component = re.compile(r"^ *- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
drawn = set()
top.shapes(layer("die")).insert(db.DBox(*die))
for name, master, x, y, orientation in component.findall(section):
    if re.match(r"^(FILLER|DECAP|TAPCELL)", master):
        continue
    if master not in sizes:
        raise SystemExit(f"eco2_picture: no size for {master}")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x) / units, int(y) / units
    name = name.replace("\\", "")
    if master.startswith("fake"):
        key = "macro"
    elif name in used:
        key = "used spare"
        drawn.add(name)
        centre_x, centre_y = x0 + width / 2, y0 + height / 2
        top.shapes(layer("ring")).insert(db.DBox(centre_x - 2.5, centre_y - 2.5, centre_x + 2.5, centre_y + 2.5))
    elif name.startswith("spare_"):
        key = "spare"
    else:
        key = "cell"
    top.shapes(layer(key)).insert(db.DBox(x0, y0, x0 + width, y0 + height))
if drawn != used:
    raise SystemExit(f"eco2_picture: used spares not in the DEF: {sorted(used - drawn)}")

# Wires of the changed nets, drawn wider than they are so that they show
nets = text[text.index("\nNETS"):text.index("END NETS")]
point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
segments = 0
for statement in nets.split("\n    - ")[1:]:
    name = statement.split()[0].replace("\\", "")
    if name not in changed:
        continue
    for route in re.split(r"\+ ROUTED |\n\s+NEW ", statement)[1:]:
        words = route.split()
        metal = words[0]
        points = []
        for x, y in point.findall(route):
            last = points[-1] if points else (None, None)
            points.append((int(x) / units if x != "*" else last[0], int(y) / units if y != "*" else last[1]))
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            box = db.DBox(min(xa, xb) - 0.15, min(ya, yb) - 0.15, max(xa, xb) + 0.15, max(ya, yb) + 0.15)
            top.shapes(layer("wire " + metal)).insert(box)
            segments += 1
if not segments:
    raise SystemExit("eco2_picture: no wire of the changed nets in the DEF")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()


def style(key, fill, frame=None, pattern=0, width=0):
    if key not in layers:
        return
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(layers[key]).layer, index + 1)
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


view.clear_layers()
style("die", 0xffffff, 0x000000, pattern=1, width=2)
style("macro", 0xd8d8d8, 0x606060)
style("cell", 0xdcdcdc)
style("spare", 0x9bbbe0, 0x1f5fbf)
colours = {"M1": 0x7f7f7f, "M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xff7f0e, "M5": 0x9467bd, "M6": 0x8c564b, "M7": 0xe377c2}
for metal, colour in colours.items():
    style("wire " + metal, colour)
style("used spare", 0xd00000, 0x000000, width=1)
style("ring", 0xffffff, 0xd00000, pattern=1, width=2)

if window:
    x0, y0, x1, y1 = window
else:
    margin = 4.0
    x0, y0, x1, y1 = die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin
view.zoom_box(db.DBox(x0, y0, x1, y1))
height_pixels = int(width_pixels * (y1 - y0) / (x1 - x0))
view.save_image(output, width_pixels, height_pixels)
print("%s: %d x %d pixels, %d used spares, %d wire segments of %d nets"
      % (output, width_pixels, height_pixels, len(used), segments, len(changed)))
