# Activ and GatPoly fill
#
# PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
#   -r scripts/layer_fill.py -rd input=IN.gds -rd output=OUT.gds [-rd threads=4]
import json
import math
import os
import sys
import time

import pya

started = time.time()


def say(message):
    print(f"layer_fill: {message} ({time.time() - started:.0f} s)", flush=True)


def fail(message):
    print(f"layer_fill: error: {message}", flush=True)
    sys.exit(1)


source = globals().get("input")
target = globals().get("output")
threads = int(globals().get("threads", "4"))
if not isinstance(source, str) or not isinstance(target, str):
    fail("give -rd input=GDS and -rd output=GDS")
if not os.path.isfile(source):
    fail(f"no layout at {source}")

# Read the kit's rule values as its density deck does: the defaults, overridden by the technology's own
kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout")
rules = {}
for path in ("tech/drc/rule_decks/sg13g2_tech_default.json", "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"):
    path = os.path.join(kit, path)
    if not os.path.isfile(path):
        fail(f"no rule values at {path}; set PDK_ROOT")
    with open(path) as file:
        rules.update(json.load(file)["drc_rules"])

# Read the layout
layout = pya.Layout()
layout.read(source)
if len(layout.top_cells()) != 1:
    fail(f"{source} has {len(layout.top_cells())} top cells, not one")
top = layout.top_cell()
dbu = layout.dbu
say(f"read {source}, top cell {top.name}")

PAIR_CELL, BAR_CELL = "ActGatP_FILL_CELL", "GatP_FILL_CELL"
if layout.has_cell(PAIR_CELL) or layout.has_cell(BAR_CELL):
    fail(f"{source} already holds {PAIR_CELL} or {BAR_CELL}")


def layer(number, datatype):
    return layout.layer(number, datatype)


def flat(number, datatype):
    return pya.Region(pya.RecursiveShapeIterator(layout, top, layer(number, datatype)))


def um(value):
    return round(value / dbu)


# Find the room inside the seal ring, off every cell, pad and macro
seal = flat(39, 0).merged()
inside = seal.holes()
if inside.is_empty():
    fail("no seal ring (EdgeSeal 39/0) encloses the chip")
room = inside - seal.sized(um(rules["Seal_b"]))

# Keep the distances of the Activ:filler and GatPoly:filler rules from every front-end shape.
# Both fillers share one footprint, so each layer keeps the larger of the two.
distances = {
    (1, 0): max(rules["AFil_c1"], rules["GFil_d"]),
    (1, 20): max(rules["AFil_c1"], rules["GFil_d"]),
    (5, 0): max(rules["AFil_c"], rules["GFil_d"]),
    (6, 0): max(rules["AFil_c"], rules["GFil_d"]),
    (14, 0): rules["GFil_d"],
    (7, 21): rules["GFil_d"],
    (28, 0): rules["GFil_d"],
    (31, 0): max(rules["AFil_d"], rules["GFil_e"]),
    (32, 0): max(rules["AFil_d"], rules["GFil_e"]),
    (26, 0): max(rules["AFil_e"], rules["GFil_f"]),
    (46, 21): rules["AFil_i"],
    (1, 22): max(rules["AFil_b"], rules["GFil_c"]),
    (5, 22): max(rules["AFil_b"], rules["GFil_c"]),
    (1, 23): 0.0,
    (5, 23): 0.0,
}

# Give each placed cell, pad and macro one keep-out box: its outline and its front-end layers,
# each grown by its distance. Flattening their shapes instead takes minutes.
boxes = layout.insert_layer(pya.LayerInfo())
outlined = []
for index in top.each_child_cell():
    child = layout.cell(index)
    box = child.bbox_per_layer(layer(189, 4))
    if box.empty():
        continue
    for spec, distance in distances.items():
        extent = child.bbox_per_layer(layer(*spec))
        if not extent.empty():
            box += extent.enlarged(um(distance), um(distance))
    child.shapes(boxes).insert(box)
    outlined.append(index)
shapes = pya.RecursiveShapeIterator(layout, top, boxes)
shapes.max_depth = 1
keepout = pya.Region(shapes)
say(f"{keepout.count()} cells, pads and macros kept out")

# Keep the distances from the shapes outside them, such as the seal ring's and the top cell's own
loose = [(top, pya.ICplxTrans())]
for index in top.each_child_cell():
    child = layout.cell(index)
    if index not in outlined and any(not child.bbox_per_layer(layer(*spec)).empty() for spec in distances):
        loose += [(child, trans) for parent in child.each_parent_inst() if parent.parent_cell_index() == top.cell_index()
                  for trans in parent.child_inst().cell_inst.each_cplx_trans()]
for part, trans in loose:
    for spec, distance in distances.items():
        shapes = part.shapes(layer(*spec)) if part is top else part.begin_shapes_rec(layer(*spec))
        keepout += pya.Region(shapes).transformed(trans).sized(um(distance))
allowed = room - keepout
say(f"{allowed.area() * dbu * dbu / 1e6:.3f} mm2 inside the seal ring kept apart from every front-end shape")

# Keep the Activ filler at the recommended distance of Activ from the pad openings (Pad.d1R),
# and fill under and around the pads with GatPoly alone, which forms no device there (Pad.jR)
openings = flat(41, 0) & flat(9, 0)
pad_zone = openings.sized(um(rules["Pad_d1R"]))

# Draw the kit's fill pattern: an Activ square crossed by a GatPoly bar, which overhangs the
# square by 0.8 um on both sides (GFil.j), on a lattice staggered by half a pitch. The bar alone
# serves where the Activ may not go.
active_width, active_height = rules["AFil_size_x"], rules["AFil_size_y"]
poly_width, poly_height = rules["GFil_size_x"], rules["GFil_size_y"]
pitch = active_width + rules["AFil_space"]
if abs(pitch - (poly_height + rules["GFil_space"])) > 1e-6 or poly_width > pitch:
    fail("the kit's Activ and GatPoly fill pitches no longer match")
overhang = (poly_width - active_width) / 2
bar = (active_height - poly_height) / 2
pair = layout.create_cell(PAIR_CELL)
pair.shapes(layer(1, 22)).insert(pya.DBox(overhang, 0, overhang + active_width, active_height))
pair.shapes(layer(5, 22)).insert(pya.DBox(0, bar, poly_width, bar + poly_height))
single = layout.create_cell(BAR_CELL)
single.shapes(layer(5, 22)).insert(pya.DBox(0, 0, poly_width, poly_height))
row_step = pya.Vector(um(pitch), um(rules["AFil_offset"]))
column_step = pya.Vector(0, um(pitch))
margin = pya.Vector(um(rules["GFil_c"]), um(rules["GFil_c"]))
grid = um(rules["grid"])


def fill(cell, region):
    """Fill the lattice, then the strips that it leaves with shifted lattices, kept apart by the
    filler spacing. Returns the footprints placed."""
    footprint = cell.bbox()
    top.fill_region_multi(region, cell.cell_index(), footprint, row_step, column_step, margin)
    places = [trans.disp for instance in top.each_inst() if instance.cell_index == cell.cell_index()
              for trans in instance.cell_inst.each_trans()]
    if any(place.x % grid or place.y % grid for place in places):
        fail(f"{cell.name} placed off the {rules['grid']} um grid")
    placed = pya.Region()
    for place in places:
        placed.insert(footprint.moved(place))
    return placed


pairs = fill(pair, allowed - pad_zone)
bars = fill(single, allowed - pairs.sized(margin.x))
if pairs.is_empty():
    fail("no room for a single fill cell")
say(f"placed {pairs.count()} Activ:filler (1/22) squares crossed by GatPoly:filler (5/22) bars, "
    f"and {bars.count()} GatPoly:filler bars alone: {pairs.count() * active_width * active_height / 1e6:.3f} mm2 "
    f"of Activ and {(pairs.count() + bars.count()) * poly_width * poly_height / 1e6:.3f} mm2 of GatPoly, "
    f"{openings.count()} pad openings kept clear of Activ")

# Take the chip's area as the density deck does: prBoundary, else the seal ring's boundary
chip = flat(189, 0)
if chip.is_empty():
    chip = flat(39, 4)
if chip.is_empty():
    chip = pya.Region(top.bbox())
chip = chip.merged()
chip_box = chip.bbox().to_dtype(dbu)
chip_area = chip.area() * dbu * dbu


class Sum(pya.TileOutputReceiver):
    def __init__(self):
        self.value = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


def area_in(region, box):
    """Area of a merged region inside a box, counted in tiles on several threads."""
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.input("shapes", region)
    processor.tile_origin(box.left, box.bottom)
    processor.tile_size(box.width() / 4, box.height() / 4)
    processor.tiles(4, 4)
    total = Sum()
    processor.output("total", total)
    processor.queue("_output(total, shapes.area(_tile.bbox))")
    processor.execute("area")
    return total.value * dbu * dbu


def windows(box, size):
    """The density windows of the kit's deck: stepped by half their size, plus a row and a column
    at the top and right edges where the steps fall short."""
    step = size / 2
    counts = [max(1 + math.floor((length - size) / step), 1) for length in (box.width(), box.height())]
    xs = [box.left + i * step for i in range(counts[0])]
    ys = [box.bottom + i * step for i in range(counts[1])]
    if box.width() > size + (counts[0] - 1) * step:
        xs.append(box.right - size)
    if box.height() > size + (counts[1] - 1) * step:
        ys.append(box.top - size)
    return [pya.DBox(x, y, x + size, y + size) & box for x in xs for y in ys]


# Measure the densities with the fill and without it. The fill never touches a drawn shape, so
# its area adds to theirs.
store = pya.DeepShapeStore()
store.threads = threads
densities = {}
for name, drawn, filler in (("Activ", [(1, 0), (1, 20)], (1, 22)), ("GatPoly", [(5, 0)], (5, 22))):
    shapes = pya.Region()
    for number, datatype in drawn + [filler]:
        shapes += pya.Region(top.begin_shapes_rec(layer(number, datatype)), store)
    shapes = shapes.merged()
    shapes.merged_semantics = False
    added = pya.RecursiveShapeIterator(layout, top, layer(*filler))
    added.unselect_all_cells()
    added.select_cells([pair.cell_index(), single.cell_index()])
    added = pya.Region(added)
    with_fill = shapes.area() * dbu * dbu
    densities[name] = [(with_fill - added.area() * dbu * dbu) / chip_area, with_fill / chip_area]
    say(f"{name} density {100 * densities[name][0]:.2f}% without the fill, {100 * densities[name][1]:.2f}% with it")
    if name == "Activ":
        ratios = []
        for box in windows(chip_box, rules["AFil_g_w"]):
            window_area = (chip & pya.Region(box.to_itype(dbu))).area() * dbu * dbu
            ratio = area_in(shapes, box) / window_area
            ratios.append((ratio - added.area(box.to_itype(dbu)) * dbu * dbu / window_area, ratio, box))
        lowest_before = min(ratios, key=lambda entry: entry[0])
        lowest = min(ratios, key=lambda entry: entry[1])
        highest = max(ratios, key=lambda entry: entry[1])
        densities["Activ lowest window"] = [lowest_before[0], lowest[1]]
        densities["Activ highest window"] = [None, highest[1]]
        say(f"Activ density in {len(ratios)} windows of {rules['AFil_g_w']:.0f} um: lowest {100 * lowest_before[0]:.2f}% "
            f"without the fill at {lowest_before[2]}, lowest {100 * lowest[1]:.2f}% and highest {100 * highest[1]:.2f}% "
            f"with it at {lowest[2]} and {highest[2]}")

# Hold the result to the kit's density rules
limits = [("Activ", "AFil.g", rules["AFil_g"], 1), ("Activ", "AFil.g1", rules["AFil_g1"], -1),
          ("Activ lowest window", "AFil.g2", rules["AFil_g2"], 1), ("Activ highest window", "AFil.g3", rules["AFil_g3"], -1),
          ("GatPoly", "GFil.g", rules["GFil_g"], 1)]
misses = [f"{name} {100 * densities[name][1]:.2f}% against {rule} ({100 * limit:.0f}%)"
          for name, rule, limit, sign in limits if sign * (densities[name][1] - limit) < 0]
if misses:
    fail("the fill falls short: " + ", ".join(misses))

# Write the filled layout
layout.delete_layer(boxes)
layout.write(target)
say(f"wrote {target}")
