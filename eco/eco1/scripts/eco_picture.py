# Picture of an ECO's cells on its routed DEF (klayout -zz -r)
# PICTURE_START and PICTURE_DEF are the start's and the final DEF;
# PICTURE_WINDOW "x0 y0 x1 y1" in um draws part of the die.

import os
import re

import klayout.db as db
import klayout.lay as lay

start_def = os.environ["PICTURE_START"]
final_def = os.environ["PICTURE_DEF"]
output = os.environ["PICTURE_OUT"]
lefs = os.environ["PICTURE_LEFS"].split()
width_pixels = int(os.environ.get("PICTURE_PIXELS", "900"))
window = [float(value) for value in os.environ.get("PICTURE_WINDOW", "").split()]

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

component = re.compile(r"^ *- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
skipped = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    cells = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orientation in component.findall(section):
        if skipped.match(master):
            continue
        if master not in sizes:
            raise SystemExit(f"eco_picture: no size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = int(x) / units
        y0 = int(y) / units
        cells[name.replace("\\", "")] = (master, x0, y0, x0 + width, y0 + height)
    return die, cells


die, start = read(start_def)
_, final = read(final_def)
added = [name for name in final if name not in start]
removed = [name for name in start if name not in final]
if not added:
    raise SystemExit("eco_picture: the final DEF adds no cell")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


top.shapes(layer("die")).insert(db.DBox(*die))
for name, (master, x0, y0, x1, y1) in final.items():
    if master.startswith("fake"):
        key = "macro"
    elif name in start:
        key = "start"
    elif master.startswith("SDF"):
        key = "new flop"
    else:
        key = "new gate"
    top.shapes(layer(key)).insert(db.DBox(x0, y0, x1, y1))
for name in removed:
    top.shapes(layer("removed")).insert(db.DBox(*start[name][1:]))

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
style("start", 0xc8c8c8)
style("removed", 0x1f5fbf, 0x1f5fbf, pattern=1, width=1)
style("new gate", 0xd00000)
style("new flop", 0x008000)

if window:
    x0, y0, x1, y1 = window
else:
    margin = 4.0
    x0, y0, x1, y1 = die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin
view.zoom_box(db.DBox(x0, y0, x1, y1))
height_pixels = int(width_pixels * (y1 - y0) / (x1 - x0))
view.save_image(output, width_pixels, height_pixels)
print("%s: %d x %d pixels, %d added cells, %d removed" % (output, width_pixels, height_pixels, len(added), len(removed)))
