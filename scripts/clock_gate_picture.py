# Picture of the memory clock gates and their taps in a placed or routed DEF (klayout -zz -r)

import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_layout import Picture, die_of, settings

definition, output, sizes, width_pixels = settings()

text = open(definition).read()
units, die = die_of(text)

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

picture = Picture("clock_gates")


def centre(name):
    x0, y0, x1, y1 = boxes[name]
    return (x0 + x1) / 2, (y0 + y1) / 2


picture.shapes("die").insert(db.DBox(*die))
for name, master in masters.items():
    if master.startswith("fake"):
        picture.shapes("macro").insert(db.DBox(*boxes[name]))
ring = 2.0
for key, names in (("gate", gates), ("tap", taps)):
    for name in names:
        x0, y0, x1, y1 = boxes[name]
        picture.shapes(key).insert(db.DBox(x0 - ring, y0 - ring, x1 + ring, y1 + ring))
for start, end in feeds:
    key = "tap wire" if start in taps else "stub"
    if start in boxes and end in boxes:
        picture.shapes(key).insert(db.DPath([db.DPoint(*centre(start)), db.DPoint(*centre(end))], 0.6))

styles = [
    ("die", 0xffffff, 0x000000, 1, 2),
    ("macro", 0xc8c8c8, 0x404040, 0, 0),
    ("tap wire", 0x1f5fbf, None, 0, 0),
    ("stub", 0x000000, None, 0, 0),
    ("tap", 0x1f5fbf, 0x1f5fbf, 1, 3),
    ("gate", 0xc00000, 0xc00000, 1, 3),
]
picture.save(output, die, width_pixels, styles)
print("%s: %d gates, %d taps, %d connections" % (output, len(gates), len(taps), len(feeds)))
