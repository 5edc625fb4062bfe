# Layout picture of a placed or routed DEF

import os
import re

import pya

# Inputs: def_file, image and lefs (space separated), given with -rd
def_file = def_file if "def_file" in dir() else None
if not def_file or not os.path.isfile(def_file):
    raise SystemExit(f"no DEF {def_file}")

# Read macro sizes from the LEFs
sizes = {}
for lef in lefs.split():
    name = None
    with open(lef) as handle:
        for line in handle:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))

# Read the die area and the placed components of the DEF
units = 1000.0
die = None
components = []
with open(def_file) as handle:
    text = handle.read()
match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if match:
    units = float(match.group(1))
match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
if match:
    die = [int(value) / units for value in match.groups()]
section = text[text.find("\nCOMPONENTS"):text.find("END COMPONENTS")]
pattern = r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
for match in re.finditer(pattern, section):
    components.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5)))
if not die or not components:
    raise SystemExit(f"no die area or no placed components in {def_file}")

# Draw each instance as a box on a layer by its kind
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
kinds = {
    "die": layout.layer(1, 0, "die"),
    "cell": layout.layer(2, 0, "cells"),
    "flop": layout.layer(3, 0, "flops"),
    "buffer": layout.layer(4, 0, "buffers"),
    "macro": layout.layer(5, 0, "macros"),
}
top.shapes(kinds["die"]).insert(pya.DBox(die[0], die[1], die[2], die[3]))
for master, x, y, orient in components:
    width, height = sizes.get(master, (0.0, 0.0))
    if width == 0.0:
        continue
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if master.startswith(("fake", "rq_plane")):
        kind = "macro"
    elif master.startswith(("DFF", "SDF", "ICG")):
        kind = "flop"
    elif master.startswith(("BUF", "INV", "HB")):
        kind = "buffer"
    else:
        kind = "cell"
    top.shapes(kinds[kind]).insert(pya.DBox(x, y, x + width, y + height))

# Overlay the overflowing gcells of a global route's congestion report, if one is given
congestion_file = congestion if "congestion" in dir() else ""
overflow_boxes = 0
if congestion_file:
    if not os.path.isfile(congestion_file):
        raise SystemExit(f"no congestion report {congestion_file}")
    kinds["overflow"] = layout.layer(6, 0, "overflow")
    box_pattern = r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    with open(congestion_file) as handle:
        for match in re.finditer(box_pattern, handle.read()):
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            top.shapes(kinds["overflow"]).insert(pya.DBox(x1, y1, x2, y2))
            overflow_boxes += 1
    print(f"overlaid {overflow_boxes} overflowing gcells from {congestion_file}")

# Render with fixed colours and save
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
colours = {"die": 0x404040, "cell": 0x4a7fc1, "flop": 0xd9822b, "buffer": 0x6aa84f, "macro": 0x7f3fbf,
           "overflow": 0xe00000}
for name, layer in kinds.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1200, int(1200 * (die[3] - die[1]) / (die[2] - die[0])))
print(f"wrote {image}: {len(components)} components")
