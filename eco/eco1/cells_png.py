# Picture of ECO 1's cells and nets, from the geometry that eco/eco1/cells_png.tcl writes
#
# klayout -zz -r eco/eco1/cells_png.py -rd text=TEXT -rd png=PNG [-rd title=TEXT] [-rd width=PIXELS]
#
# The argument reading and the rendering repeat scripts/clock_tree_png.py: that script is one
# of release 1.1's files, which ECO 1 leaves as they are, so the two are not folded together.
import os
import sys

import pya


def fail(message):
    print(f"eco1-picture: FAIL {message}", flush=True)
    sys.exit(1)


text_file = globals().get("text")
png = globals().get("png")
title = globals().get("title", "")
width = int(globals().get("width", "1600"))
if not text_file or not png:
    fail("give -rd text=FILE and -rd png=FILE")
if not os.path.exists(text_file):
    fail(f"no geometry at {text_file}")

# Layer, colour and half size of each group, drawn bottom to top
STYLES = [
    ("die", "#000000", 0),
    ("macro", "#c8c8c8", 0),
    ("net", "#f0a030", 0),
    ("gate", "#2050d0", 3),
    ("buffer", "#20a040", 3),
    ("tie", "#909090", 2),
    ("clock", "#a020c0", 5),
    ("register", "#d02020", 5),
    ("label", "#000000", 0),
]
LABELS = {
    "net": "nets with a new cell, driver to loads",
    "gate": "new gates of the cones",
    "buffer": "split, repair, hold and round buffers",
    "tie": "tie cells",
    "clock": "new pix_clk leaf buffers",
    "register": "new registers",
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco1_cells")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(STYLES)}
shapes = {name: top.shapes(layers[name]) for name in layers}
half = {name: size for name, _, size in STYLES}

die = None
counts = {}
cells = pya.DBox()
macros = []
with open(text_file) as source:
    for number, line in enumerate(source, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "die":
                die = pya.DBox(*map(float, fields[1:5]))
                shapes["die"].insert(die)
            elif fields[0] == "macro":
                box = pya.DBox(*map(float, fields[2:6]))
                shapes["macro"].insert(box)
                macros.append((fields[1], box))
            elif fields[0] == "cell":
                kind = fields[1]
                x, y = float(fields[3]), float(fields[4])
                shapes[kind].insert(pya.DBox(x - half[kind], y - half[kind], x + half[kind], y + half[kind]))
                counts[kind] = counts.get(kind, 0) + 1
                cells += pya.DPoint(x, y)
            elif fields[0] == "line":
                x0, y0, x1, y1 = map(float, fields[3:7])
                shapes["net"].insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], 1.0))
                counts["net"] = counts.get("net", 0) + 1
            else:
                fail(f"{text_file}:{number}: unknown record {fields[0]}")
        except (ValueError, KeyError, IndexError):
            fail(f"{text_file}:{number}: cannot read '{line.strip()}'")
if die is None:
    fail(f"no die outline in {text_file}")
if not counts.get("register"):
    fail(f"no new register in {text_file}")

# Frame: the new cells with a margin, within the die
margin = 150.0
frame = pya.DBox(max(die.left, cells.left - margin), max(die.bottom, cells.bottom - margin),
                 min(die.right, cells.right + margin), min(die.top, cells.top + margin))
text_height = frame.width() / 60

# Each macro's instance name where it shows in the frame
for name, box in macros:
    shown = box & frame
    if shown.empty() or shown.width() < 10 * text_height:
        continue
    shapes["label"].insert(pya.DText(name.split(".")[-2] if name.count(".") else name,
                                     pya.DTrans(shown.left + text_height, shown.center().y), text_height, 0))

# Legend below the frame
row = frame.bottom - 1.6 * text_height
if title:
    shapes["label"].insert(pya.DText(title, pya.DTrans(frame.left, row), text_height, 0))
    row -= 1.6 * text_height
for kind, label in LABELS.items():
    if kind not in counts:
        continue
    shapes[kind].insert(pya.DBox(frame.left, row, frame.left + text_height, row + text_height))
    noun = "segments" if kind == "net" else "cells"
    shapes["label"].insert(pya.DText(f"{label} ({counts[kind]} {noun})",
                                     pya.DTrans(frame.left + 2 * text_height, row), text_height, 0))
    row -= 1.6 * text_height
frame = pya.DBox(frame.left - 20, row, frame.right + 20, frame.top + 20)
clip = pya.DBox(frame.left, frame.bottom, frame.right, frame.top)

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for number, (name, colour, _) in enumerate(STYLES, 1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if name == "die" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "1")
view.set_config("text-color", "#000000")
view.max_hier()
height = max(1, int(width * frame.height() / frame.width()))
view.zoom_box(frame)
view.save_image(png, width, height)
summary = ", ".join(f"{counts[kind]} {kind}" for kind in LABELS if kind in counts)
print(f"eco1-picture: {summary} to {png}, {width} x {height} pixels", flush=True)
