# Spare cell island picture
#
# klayout -zz -r scripts/spare_cells_png.py -rd text=ISLAND_TEXT -rd png=PNG [-rd title=TEXT] [-rd width=PIXELS]
# klayout -zz -r scripts/spare_cells_png.py -rd text=ISLAND_TEXT -rd gds=GDS -rd png=PNG [-rd width=PIXELS]
#
# Without gds, draws the die, core, macros and named islands as a plan. With gds, draws the
# layout itself with the kit's layer colours and each island on top of it as a red box.
import os
import sys

import pya


def fail(message):
    print(f"spare-cells: FAIL {message}", flush=True)
    sys.exit(1)


text_file = globals().get("text")
png = globals().get("png")
title = globals().get("title", "")
width = int(globals().get("width", "2400"))
if not text_file or not png:
    fail("give -rd text=FILE and -rd png=FILE")
if not os.path.exists(text_file):
    fail(f"no island geometry at {text_file}")
gds = globals().get("gds")
if gds and not os.path.exists(gds):
    fail(f"no layout at {gds}")

# Layer, fill colour and frame width of each group, drawn bottom to top
STYLES = [
    ("die", "#000000", 1),
    ("core", "#e4eef8", 1),
    ("macro", "#a8a8a8", 1),
    ("island", "#d02020", 2),
    ("label", "#000000", 1),
]
# Draw an island at least this wide, so that it shows at the picture's scale
MARK_UM = 24.0

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spare_cells")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(STYLES)}
shapes = {name: top.shapes(layers[name]) for name in layers}

# Read the geometry
die = None
macros = []
islands = []
with open(text_file) as source:
    for number, line in enumerate(source, 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] in ("die", "core"):
                box = pya.DBox(*map(float, fields[1:5]))
                if fields[0] == "die":
                    die = box
                shapes[fields[0]].insert(box)
            elif fields[0] == "macro":
                macros.append((fields[1], pya.DBox(*map(float, fields[2:6]))))
            elif fields[0] == "island":
                islands.append((fields[1], int(fields[2]), pya.DBox(*map(float, fields[3:7]))))
            else:
                fail(f"{text_file}:{number}: unknown record {fields[0]}")
        except (ValueError, IndexError):
            fail(f"{text_file}:{number}: cannot read '{line.strip()}'")
if die is None:
    fail(f"no die outline in {text_file}")
if not islands:
    fail(f"no islands in {text_file}")


def island_marks():
    """Each island as a box at least MARK_UM wide about its centre"""
    result = []
    for name, count, box in islands:
        centre = box.center()
        half_x = max(box.width(), MARK_UM) / 2
        half_y = max(box.height(), MARK_UM) / 2
        result.append((name, pya.DBox(centre.x - half_x, centre.y - half_y, centre.x + half_x, centre.y + half_y)))
    return result


if gds:
    # The drawn layout, every level of the hierarchy, with the islands on a layer of their own
    layer_file = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.exists(layer_file):
        fail(f"no layer properties at {layer_file}")
    view = pya.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(layer_file)
    drawn = view.active_cellview().layout()
    drawn_top = drawn.top_cell()
    outline = drawn_top.dbbox()
    if outline.width() < 0.9 * die.width() or outline.width() > 1.1 * die.width():
        fail(f"{gds} is {outline.width():.0f} um wide, the database's die {die.width():.0f} um")
    mark_layer = drawn.layer(1000, 0)
    for _, mark in island_marks():
        drawn_top.shapes(mark_layer).insert(mark)
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.name = "spare cell islands"
    properties.fill_color = 0xff0000
    properties.frame_color = 0xff0000
    properties.dither_pattern = 0
    properties.width = 3
    view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(outline)
    height = max(1, int(width * outline.height() / outline.width()))
    view.save_image(png, width, height)
    print(f"spare-cells: {len(islands)} islands drawn in red on {gds} to {png}, {width} x {height} pixels", flush=True)
    sys.exit(0)

# Macros with their names
text_height = die.width() / 170
for name, box in macros:
    shapes["macro"].insert(box)
    shapes["label"].insert(pya.DText(name, pya.DTrans(box.left + text_height, box.top - 1.5 * text_height),
                                     text_height, 0))

# Each island as a marked box, its name beside it where no mark or earlier name lies
marks = island_marks()
for _, mark in marks:
    shapes["island"].insert(mark)
taken = [mark for _, mark in marks]
overlapping = []
for name, mark in marks:
    centre = mark.center()
    label_width = 0.75 * text_height * len(name)
    choices = [
        pya.DPoint(mark.right + 0.4 * text_height, centre.y - text_height / 2),
        pya.DPoint(mark.left - 0.4 * text_height - label_width, centre.y - text_height / 2),
        pya.DPoint(centre.x - label_width / 2, mark.top + 0.3 * text_height),
        pya.DPoint(centre.x - label_width / 2, mark.bottom - 1.3 * text_height),
    ]
    # then farther out: above and below at growing distance, beside at the corners
    for step in (1.5, 2.7, 3.9):
        choices += [
            pya.DPoint(centre.x - label_width / 2, mark.top + step * text_height),
            pya.DPoint(centre.x - label_width / 2, mark.bottom - (step + 1.0) * text_height),
            pya.DPoint(mark.right + 0.4 * text_height, mark.top + (step - 1.2) * text_height),
            pya.DPoint(mark.left - 0.4 * text_height - label_width, mark.bottom - (step - 0.2) * text_height),
        ]
    for corner in choices:
        extent = pya.DBox(corner.x, corner.y, corner.x + label_width, corner.y + text_height)
        if not any(extent.overlaps(other) for other in taken):
            break
    else:
        overlapping.append(name)
    taken.append(extent)
    shapes["label"].insert(pya.DText(name, pya.DTrans(corner.x, corner.y), text_height, 0))

# Write the legend below the die
row = die.bottom - 2.0 * text_height
if title:
    shapes["label"].insert(pya.DText(title, pya.DTrans(die.left, row), 1.4 * text_height, 0))
    row -= 2.0 * text_height
sizes = sorted({count for _, count, _ in islands})
cells = " or ".join(str(size) for size in sizes)
key = [
    ("island", f"{len(islands)} spare cell islands of {cells} spare and tie cells, each drawn at least {MARK_UM:.0f} um wide"),
    ("core", "standard-cell area (core)"),
    ("macro", "SRAM macros"),
]
for kind, label in key:
    shapes[kind].insert(pya.DBox(die.left, row, die.left + 3 * text_height, row + text_height))
    shapes["label"].insert(pya.DText(label, pya.DTrans(die.left + 4 * text_height, row), text_height, 0))
    row -= 1.8 * text_height

# Render with one layer per group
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
print(f"spare-cells: {len(islands)} islands and {len(macros)} macros drawn to {png}, {width} x {height} pixels", flush=True)
if overlapping:
    print(f"spare-cells: {len(overlapping)} labels overlap another label or island: {', '.join(overlapping)}", flush=True)
else:
    print("spare-cells: no label overlaps another label or island", flush=True)
