import re
import pya

lef_sizes = {}
for path in lef_files.split():
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            lef_sizes[master] = (float(words[1]), float(words[3]))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "cells", "macros", "spares"], 1)}

units = 1000.0
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
in_components = False
for line in open(in_def):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
        top.shapes(layers["die"]).insert(pya.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        match = component.match(line)
        if not match:
            continue
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        width, height = lef_sizes.get(master, (0.5, 0.27))
        box = pya.Box(x, y, x + int(width * units), y + int(height * units))
        if name.startswith("spare_"):
            top.shapes(layers["spares"]).insert(box.enlarged(int(0.6 * units), int(0.6 * units)))
        elif master.startswith("fakeram"):
            top.shapes(layers["macros"]).insert(box)
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            top.shapes(layers["cells"]).insert(box)

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for name, (frame, fill, dither) in {"die": (0x808080, 0x000000, 1), "cells": (0x505050, 0x505050, 0),
                                    "macros": (0x4f81bd, 0x4f81bd, 0), "spares": (0xff2020, 0xff2020, 0)}.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(out_png, int(width_px), int(int(width_px) / 2))
