# Pixel clock tree picture
#
# klayout -zz -r scripts/clock_tree_png.py -rd text=TREE_TEXT -rd png=PNG [-rd title=TEXT] [-rd width=PIXELS]
import os
import sys

import pya


def fail(message):
    print(f"clock-picture: FAIL {message}", flush=True)
    sys.exit(1)


text_file = globals().get("text")
png = globals().get("png")
title = globals().get("title", "")
width = int(globals().get("width", "1600"))
if not text_file or not png:
    fail("give -rd text=FILE and -rd png=FILE")
if not os.path.exists(text_file):
    fail(f"no tree geometry at {text_file}")

# Layer, colour and line width of each group, drawn bottom to top
STYLES = [
    ("die", "#000000", 1),
    ("macro", "#b4b4b4", 1),
    ("leaf", "#f0a030", 1),
    ("band_leaf", "#7cc87c", 1),
    ("trunk", "#2050d0", 2),
    ("band_trunk", "#107010", 2),
    ("root", "#d02020", 3),
    ("cell", "#000000", 1),
    ("pad", "#d02020", 1),
    ("label", "#000000", 1),
]
LABELS = {
    "root": "pad to first buffers",
    "trunk": "trunk (nets with buffer loads)",
    "leaf": "leaves (register nets)",
    "band_trunk": "band trunk below clock_band_tap",
    "band_leaf": "band leaves below clock_band_tap",
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(STYLES)}
shapes = {name: top.shapes(layers[name]) for name in layers}

# Read the geometry
die = None
counts = {}
routed = set()
with open(text_file) as source:
    for number, line in enumerate(source, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "die":
                die = pya.DBox(*map(float, fields[1:5]))
                shapes["die"].insert(die)
            elif fields[0] in ("macro", "pad"):
                shapes[fields[0]].insert(pya.DBox(*map(float, fields[2:6])))
            elif fields[0] == "cell":
                x, y = float(fields[3]), float(fields[4])
                shapes["cell"].insert(pya.DBox(x - 3, y - 3, x + 3, y + 3))
            elif fields[0] in ("wire", "line"):
                kind = fields[1]
                x0, y0, x1, y1 = map(float, fields[3:7])
                path_width = {"root": 8.0, "trunk": 5.0, "band_trunk": 5.0}.get(kind, 2.0)
                shapes[kind].insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], path_width))
                counts[kind] = counts.get(kind, 0) + 1
                if fields[0] == "wire":
                    routed.add(kind)
            else:
                fail(f"{text_file}:{number}: unknown record {fields[0]}")
        except (ValueError, KeyError, IndexError):
            fail(f"{text_file}:{number}: cannot read '{line.strip()}'")
if die is None:
    fail(f"no die outline in {text_file}")
if not counts:
    fail(f"no clock wires in {text_file}")

# Write the legend below the die
text_height = die.height() / 45
row = die.bottom - 1.6 * text_height
if title:
    shapes["label"].insert(pya.DText(title, pya.DTrans(die.left, row), text_height, 0))
    row -= 1.6 * text_height
for kind, label in LABELS.items():
    if kind not in counts:
        continue
    drawn = "routed wires" if kind in routed else "driver to loads"
    shapes[kind].insert(pya.DPath([pya.DPoint(die.left, row + text_height / 2),
                                   pya.DPoint(die.left + 4 * text_height, row + text_height / 2)], 8.0))
    shapes["label"].insert(pya.DText(f"{label}, {drawn}", pya.DTrans(die.left + 5 * text_height, row),
                                     text_height, 0))
    row -= 1.6 * text_height
shapes["macro"].insert(pya.DBox(die.left + die.width() / 2, row + 1.6 * text_height,
                                die.left + die.width() / 2 + 4 * text_height, row + 2.6 * text_height))
shapes["label"].insert(pya.DText("SRAM macros, black squares: tree cells", pya.DTrans(
    die.left + die.width() / 2 + 5 * text_height, row + 1.6 * text_height), text_height, 0))

# Render with one solid layer per group
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for number, (name, colour, line_width) in enumerate(STYLES, 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if name == "die" else 0
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "1")
view.set_config("text-color", "#000000")
view.max_hier()
frame = top.dbbox().enlarged(die.width() / 80, die.width() / 80)
height = max(1, int(width * frame.height() / frame.width()))
view.zoom_box(frame)
view.save_image(png, width, height)
summary = ", ".join(f"{counts[kind]} {kind}" for kind in LABELS if kind in counts)
print(f"clock-picture: {summary} segments or lines to {png}, {width} x {height} pixels", flush=True)
