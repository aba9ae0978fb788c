# Picture of the memory clock gates and their taps in a placed or routed DEF (klayout -zz -r)

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

definition = os.environ["PICTURE_DEF"]
output = os.environ["PICTURE_OUT"]
lefs = os.environ["PICTURE_LEFS"].split()
width_pixels = int(os.environ.get("PICTURE_PIXELS", "900"))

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

text = open(definition).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

# Places of macros, gates, taps and tree buffers
component = re.compile(r"^ *- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
boxes = {}
masters = {}
for name, master, x, y, orientation in component.findall(section):
    if master not in sizes:
        continue
    name = name.replace("\\", "")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    boxes[name] = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    masters[name] = master

# Nets of the taps: the tap's own net to its gates, and the tree net that feeds it
nets_section = text[text.index("\nNETS"):text.index("END NETS")]
connections = {}
for entry in nets_section.split(";\n"):
    match = re.match(r"\s*- (\S+)", entry)
    if not match:
        continue
    pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+ ROUTED")[0])]
    connections[match.group(1)] = pins

gates = sorted(name for name, master in masters.items() if master.startswith("ICG") and re.search(r"\.u_ram\.u_\w+_gate\.", name))
taps = sorted(name for name in masters if name.endswith("_clock_tap"))
if len(gates) != 24 or len(taps) != 10:
    sys.exit("clock_gate_picture: found %d memory clock gates and %d taps, not 24 and 10" % (len(gates), len(taps)))

feeds = []
for net, pins in connections.items():
    tap_inputs = [instance for instance, pin in pins if instance in taps and pin == "A"]
    tap_outputs = [instance for instance, pin in pins if instance in taps and pin == "Y"]
    drivers = [instance for instance, pin in pins if pin == "Y" and instance not in taps]
    for tap in tap_inputs:
        for driver in drivers:
            feeds.append((driver, tap))
    for tap in tap_outputs:
        for instance, pin in pins:
            if instance in gates and pin == "CLK":
                feeds.append((tap, instance))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_gates")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


def centre(name):
    x0, y0, x1, y1 = boxes[name]
    return (x0 + x1) / 2, (y0 + y1) / 2


top.shapes(layer("die")).insert(db.DBox(*die))
for name, master in masters.items():
    if master.startswith("fake"):
        top.shapes(layer("macro")).insert(db.DBox(*boxes[name]))
ring = 2.0
for key, names in (("gate", gates), ("tap", taps)):
    for name in names:
        x0, y0, x1, y1 = boxes[name]
        top.shapes(layer(key)).insert(db.DBox(x0 - ring, y0 - ring, x1 + ring, y1 + ring))
for start, end in feeds:
    key = "tap wire" if start in taps else "stub"
    if start in boxes and end in boxes:
        top.shapes(layer(key)).insert(db.DPath([db.DPoint(*centre(start)), db.DPoint(*centre(end))], 0.6))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def style(key, fill, frame=None, pattern=0, width=0):
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(layers[key]).layer, index + 1)
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


style("die", 0xffffff, 0x000000, pattern=1, width=2)
style("macro", 0xc8c8c8, 0x404040)
style("tap wire", 0x1f5fbf)
if "stub" in layers:
    style("stub", 0x000000)
style("tap", 0x1f5fbf, 0x1f5fbf, pattern=1, width=3)
style("gate", 0xc00000, 0xc00000, pattern=1, width=3)

margin = 4.0
view.zoom_box(db.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin))
height_pixels = int(width_pixels * (die[3] - die[1] + 2 * margin) / (die[2] - die[0] + 2 * margin))
view.save_image(output, width_pixels, height_pixels)
print("%s: %d gates, %d taps, %d connections" % (output, len(gates), len(taps), len(feeds)))
