# Shared parts of the layout pictures drawn with KLayout (klayout -zz -r)

import os
import re

import klayout.db as db
import klayout.lay as lay


# The DEF, the picture, the cell sizes from the LEFs and the width in pixels,
# from the environment
def settings():
    width_pixels = int(os.environ.get("PICTURE_PIXELS", "900"))
    sizes = lef_sizes(os.environ["PICTURE_LEFS"].split())
    return os.environ["PICTURE_DEF"], os.environ["PICTURE_OUT"], sizes, width_pixels


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def die_of(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    return units, [int(value) / units for value in corners]


class Picture:
    def __init__(self, name):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(name)
        self.layers = {}

    def shapes(self, key):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(len(self.layers) + 1, 0)
        return self.top.shapes(self.layers[key])

    # Styles are drawn in order, each (key, fill, frame, pattern, width);
    # a key with no shapes is left out.
    def save(self, output, die, width_pixels, styles, margin=4.0):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        index = view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for key, fill, frame, pattern, width in styles:
            if key not in self.layers:
                continue
            properties = lay.LayerPropertiesNode()
            properties.source = "%d/0@%d" % (self.layout.get_info(self.layers[key]).layer, index + 1)
            properties.fill_color = fill
            properties.frame_color = fill if frame is None else frame
            properties.dither_pattern = pattern
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.zoom_box(db.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin))
        height_pixels = int(width_pixels * (die[3] - die[1] + 2 * margin) / (die[2] - die[0] + 2 * margin))
        view.save_image(output, width_pixels, height_pixels)
        return height_pixels
