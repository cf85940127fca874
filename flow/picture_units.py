"""Draws the routed block with its cells coloured by unit and no wires, for the README.

Usage: python3 flow/picture_units.py DEF OUT.png LEF... (needs the klayout module)
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("capture banks", ["g_capture"], "#f28e2b"),
    ("crossbar", ["u_crossbar"], "#4e79a7"),
    ("schedule", ["g_schedule"], "#b07aa1"),
    ("sequencer, loop, commit", ["u_sequencer", "u_align", "u_commit"], "#edc948"),
    ("transmit", ["u_tx"], "#e15759"),
    ("receive", ["u_rx"], "#59a14f"),
    ("cable stages", ["u_cable"], "#76b7b2"),
    ("register file, resets", ["u_ahb", "u_reset_sync"], "#ff9da7"),
]
OTHER = "#6b6b6b"
MACRO = "#d0d0d0"

definition, picture, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

sizes = {}
for lef in lefs:
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
if not sizes:
    sys.exit("picture: no cell sizes read from the LEF files")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("piddock_tdm")
layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
other_layer = layout.layer(20, 0)
macro_layer = layout.layer(21, 0)
outline_layer = layout.layer(22, 0)

units = 0
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
in_components = False
for line in open(definition):
    if line.startswith("DIEAREA"):
        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
        top.shapes(outline_layer).insert(db.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        match = component.match(line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if master not in sizes:
            sys.exit(f"picture: no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + round(width * 1000), int(y) + round(height * 1000))
        name = name.replace("\\", "")
        layer = other_layer
        if master.startswith("RM_"):
            layer = macro_layer
        else:
            for index, (_, prefixes, _) in enumerate(UNITS):
                if name.startswith(tuple(prefixes)):
                    layer = layers[index]
                    units += 1
                    break
        top.shapes(layer).insert(box)
if units == 0:
    sys.exit("picture: no cell matched a unit")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, True)
view.max_hier()
view.clear_layers()
colours = [(layers[i], UNITS[i][2]) for i in range(len(UNITS))]
colours += [(other_layer, OTHER), (macro_layer, MACRO), (outline_layer, "#000000")]
for layer_index, colour in colours:
    info = layout.get_info(layer_index)
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    value = int(colour[1:], 16)
    properties.fill_color = value
    properties.frame_color = value
    properties.dither_pattern = 0 if layer_index != outline_layer else 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(picture, 900, 700)
print(f"picture: {units} cells coloured by unit, written to {picture}")
