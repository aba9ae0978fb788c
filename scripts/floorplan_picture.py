# Floorplan picture of a placed or routed DEF, with the units in colour (klayout -zz -r)

import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_layout import Picture, die_of, settings

definition, output, sizes, width_pixels = settings()

# Groups, first match wins
# Only registers keep their unit's name after flat synthesis, so the other
# logic cells are drawn in grey.
groups = [
    ("spare cells", r"^spare_", 0xff00ff),
    ("memory collars", r"^u_\w+\.\w+\[\d+\]\.u_ram\.", 0xd4a017),
    ("merge unit", r"^u_merge\.", 0x1f5fbf),
    ("reorder buffer", r"^u_lookup\.u_rob\.", 0xe07000),
    ("compactor and output", r"^u_lookup\.u_output\.", 0xc00000),
    ("lanes, crossbars and queues", r"^u_lookup\.", 0x1a9a3a),
    ("decoder, BIST and reset", r"^u_(config|mbist|reset)\.", 0x8a2be2),
    ("other logic", r".", 0xb8b8b8),
]
groups = [(label, re.compile(pattern), colour) for label, pattern, colour in groups]
macro_colours = [
    (re.compile(r"map_bank"), 0x8fa8c0),
    (re.compile(r"payload_bank"), 0xa9bf96),
    (re.compile(r"staging"), 0x707070),
]
skipped = re.compile(r"^(FILLER|DECAP|TAPCELL)")

text = open(definition).read()
units, die = die_of(text)

picture = Picture("floorplan")


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


picture.shapes("die").insert(box(*die))

# Cells and macros
component = re.compile(r"^ *- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for name, master, x, y, orientation in component.findall(section):
    if skipped.match(master) or master not in sizes:
        continue
    # The derivative's top holds the common top as u_core.
    name = re.sub(r"^u_core\.", "", name.replace("\\", ""))
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = int(x) / units
    y0 = int(y) / units
    shape = box(x0, y0, x0 + width, y0 + height)
    if master.startswith("fake"):
        key = "macro other"
        for pattern, colour in macro_colours:
            if pattern.search(name):
                key = "macro %06x" % colour
        picture.shapes(key).insert(shape)
        picture.shapes("macro outline").insert(shape)
        continue
    for label, pattern, colour in groups:
        if pattern.search(name):
            picture.shapes(label).insert(shape)
            break
    # Spare cells are too small to see, so each gets a ring.
    if name.startswith("spare_"):
        picture.shapes("spare ring").insert(box(x0 - 2.5, y0 - 2.5, x0 + width + 2.5, y0 + height + 2.5))

# Pins, drawn larger than they are so that the sides show
pin = re.compile(r"^ *- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION \w+.*?\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M | re.S)
pin_section = text[text.index("\nPINS"):text.index("END PINS")]
pin_size = 1.2
for entry in pin_section.split("\n    - ")[1:]:
    match = pin.match("- " + entry)
    if not match or match.group(1) in ("VDD", "VSS"):
        continue
    name = match.group(1)
    x = (int(match.group(6)) + (int(match.group(2)) + int(match.group(4))) / 2) / units
    y = (int(match.group(7)) + (int(match.group(3)) + int(match.group(5))) / 2) / units
    key = "pin result" if name.startswith("result_") else ("pin stream" if re.match(r"(bdict|pdict|probe)_", name) else "pin control")
    picture.shapes(key).insert(box(x - pin_size, y - pin_size / 2, x + pin_size, y + pin_size / 2))

# View
styles = [("die", 0xffffff, 0x000000, 1, 2)]
styles += [(label, colour, None, 0, 0) for label, pattern, colour in reversed(groups)]
for key in sorted(picture.layers):
    if key.startswith("macro ") and key != "macro outline":
        colour = int(key.split()[1], 16) if key != "macro other" else 0x909090
        styles.append((key, colour, 0x202020, 0, 0))
styles.append(("macro outline", 0x202020, 0x202020, 1, 2))
styles.append(("spare ring", 0xff00ff, 0xff00ff, 1, 2))
styles += [(key, colour, None, 0, 0) for key, colour in (("pin stream", 0x000000), ("pin control", 0x7a5c00), ("pin result", 0x000000))]
height_pixels = picture.save(output, die, width_pixels, styles)
print("%s: %d x %d pixels, %d layers" % (output, width_pixels, height_pixels, len(picture.layers)))
