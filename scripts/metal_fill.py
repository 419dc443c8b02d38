# Metal1 to Metal5 density fill
import multiprocessing
import os
import sys
import time

import pya

started = time.time()


def say(message):
    print(f"metal_fill: {message} ({time.time() - started:.0f} s)", flush=True)


def fail(message):
    print(f"metal_fill: error: {message}", flush=True)
    sys.exit(1)


source = globals().get("input")
target = globals().get("output")
if not isinstance(source, str) or not isinstance(target, str):
    fail("give -rd input=GDS and -rd output=GDS")
if not os.path.isfile(source):
    fail(f"input {source} not found")

# Rules for Metal(n):filler (kit layout rules 5.18)
FILLER = 22
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
WIDTH_MIN = 1.0
WIDTH_MAX = 5.0
SPACE_METAL = 0.42
SPACE_FILLER = 0.42
SPACE_TRANS = 1.0
DENSITY_MIN = 0.25
DENSITY_MAX = 0.75
# Each tile is filled up to its layer's density at most, and a tile already denser gets no
# fill. Filled without a cap (run base2), Metal3 to Metal5 came to 60.0%, 64.5% and 61.0% over
# the chip, against a global maximum of 60% (rule Mn.k); Metal1 and Metal2 to 52.2% and 43.0%.
# Metal4 at 50% a tile still came to 59.0% (run base_eco2), so its cap is lower, to keep two
# points below the maximum.
TARGETS = {8: 1.0, 10: 1.0, 30: 0.5, 50: 0.45, 67: 0.5}
WINDOW = 800.0
STEP = 400.0
GRID = 0.005

# Keep 10 nm more than each rule, so that snapping tiles to the grid cannot break it
GUARD = 0.01

# Load layout
layout = pya.Layout()
layout.read(source)
dbu = layout.dbu
tops = [cell for cell in layout.top_cells() if cell.name == "satuna_chip"] or layout.top_cells()
if len(tops) != 1:
    fail(f"expected one top cell, found {len(tops)}")
top = tops[0]
say(f"read {source}, top cell {top.name}")


def units(microns):
    return int(round(microns / dbu))


def outline(layer, datatype):
    return pya.Region(pya.RecursiveShapeIterator(layout, top, layout.layer(layer, datatype)))


# Find the chip area as the density deck does
boundary = outline(189, 0)
if boundary.is_empty():
    boundary = outline(39, 4)
chip = boundary.bbox() if not boundary.is_empty() else top.bbox()
say(f"chip area {chip.width() * dbu:.2f} x {chip.height() * dbu:.2f} um")

# Place the density windows as the deck does
size = units(WINDOW)
step = units(STEP)
count_x = max(1 + (chip.width() - size) // step, 1)
count_y = max(1 + (chip.height() - size) // step, 1)
corners = set()
for i in range(count_x):
    for j in range(count_y):
        corners.add((chip.left + i * step, chip.bottom + j * step))
top_row = chip.height() > size + (count_y - 1) * step
right_column = chip.width() > size + (count_x - 1) * step
top_y = chip.bottom + max(chip.height() - size, 0)
right_x = chip.left + max(chip.width() - size, 0)
if top_row:
    for i in range(max(2, count_x)):
        corners.add((chip.left + i * step, top_y))
if right_column:
    for j in range(max(2, count_y)):
        corners.add((right_x, chip.bottom + j * step))
if top_row or right_column:
    corners.add((right_x, top_y))
windows = [pya.Box(x, y, x + size, y + size) for x, y in sorted(corners)]
windows = [window for window in windows if chip.contains(window.p1) and chip.contains(window.p2)]
say(f"{len(windows)} density windows of {WINDOW:.0f} um, step {STEP:.0f} um")


def window_text(window):
    return f"({window.left * dbu:.0f},{window.bottom * dbu:.0f})-({window.right * dbu:.0f},{window.top * dbu:.0f})"


# Skip macros and pads, and keep fill out of their outlines
skipped = set()
keepout = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        skipped.add(instance.cell_index)
        keepout.insert(instance.bbox())
keepout = keepout.merged().sized(units(SPACE_METAL + GUARD))


def flat(layer, datatype, box=None):
    region = pya.Region()
    index = layout.find_layer(layer, datatype)
    if index is not None:
        shapes = pya.RecursiveShapeIterator(layout, top, index) if box is None else pya.RecursiveShapeIterator(layout, top, index, box)
        shapes.unselect_cells(list(skipped))
        region.insert(shapes)
    return region


# Bound fill by the seal ring's inner edge
seal = outline(39, 0).merged()
inner = seal.holes() if not seal.is_empty() else pya.Region(chip)
if inner.is_empty():
    fail("seal ring has no inner opening")
inner = inner.sized(-units(SPACE_METAL + GUARD))

# Add TRANS and NoMetFiller keep-outs
keepout += flat(26, 0).sized(units(SPACE_TRANS + GUARD))
keepout += flat(160, 0)
keepout.merge()
say(f"keep-outs from macros, pads, TRANS and NoMetFiller: {keepout.area() * dbu * dbu / 1e6:.3f} mm2")

# Replace the kit's metal fill cells, whose coarse grid leaves most gaps empty
filler_layers = {layout.find_layer(number, FILLER) for number in METALS.values()} - {None}
replaced = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    used = [layer for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()]
    if cell.child_cells() == 0 and used and all(layer in filler_layers for layer in used):
        replaced.add(index)
say(f"replacing kit metal fill cells {', '.join(sorted(layout.cell(index).name for index in replaced))}")

# Cut the core into tiles, apart from those inside a keep-out
TILE = units(float(globals().get("tile", "100")))
tile_boxes = []
area = inner.bbox()
for x in range(area.left - area.left % TILE, area.right, TILE):
    for y in range(area.bottom - area.bottom % TILE, area.top, TILE):
        box = pya.Box(x, y, x + TILE, y + TILE) & area
        if not (pya.Region(box) - keepout).is_empty():
            tile_boxes.append(box)
say(f"{len(tile_boxes)} tiles of {TILE * dbu:.0f} um")

# Tile shapes, largest first, as width, height and pitch
tile_shapes = [
    (WIDTH_MAX - SPACE_FILLER, WIDTH_MAX - SPACE_FILLER, WIDTH_MAX, WIDTH_MAX),
    (WIDTH_MAX - SPACE_FILLER, WIDTH_MIN, WIDTH_MAX, WIDTH_MIN + SPACE_FILLER),
    (WIDTH_MIN, WIDTH_MAX - SPACE_FILLER, WIDTH_MIN + SPACE_FILLER, WIDTH_MAX),
    (2.0, 2.0, 2.0 + SPACE_FILLER, 2.0 + SPACE_FILLER),
    (WIDTH_MIN, WIDTH_MIN, WIDTH_MIN + SPACE_FILLER, WIDTH_MIN + SPACE_FILLER),
]

# Build the tiles in a small layout of their own, because filling a cell of the chip is slow
scratch = pya.Layout()
scratch.dbu = dbu
patterns = []
for width, height, step_x, step_y in tile_shapes:
    pattern = scratch.create_cell(f"tile_{width}_{height}")
    pattern.shapes(scratch.layer(1, 0)).insert(pya.Box(0, 0, units(width), units(height)))
    patterns.append((pattern, step_x, step_y))


def fill_tile(box):
    # Fill one tile on every layer and measure it against the windows
    result = []
    core = pya.Region(box.enlarged(-units(SPACE_FILLER + GUARD) // 2, -units(SPACE_FILLER + GUARD) // 2))
    core = core & inner - keepout
    near = [k for k, window in enumerate(windows) if window.overlaps(box)]
    reach = box.enlarged(units(2 * WIDTH_MAX), units(2 * WIDTH_MAX))
    for number in METALS.values():
        kept = pya.Region()
        kit = pya.Region()
        slit = pya.Region()
        blocked = pya.Region()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer != number:
                continue
            shapes = pya.RecursiveShapeIterator(layout, top, index, reach)
            shapes.unselect_cells(list(skipped))
            if info.datatype == FILLER:
                kit = pya.Region(shapes)
                shapes.unselect_cells(list(replaced))
                region = pya.Region(shapes)
                kit -= region
            else:
                region = pya.Region(shapes)
            if info.datatype in (0, FILLER):
                kept += region
            if info.datatype == 24:
                slit += region
            blocked += region
        kept.merge()
        original = kept + kit
        original.merge()
        if not slit.is_empty():
            kept -= slit
            original -= slit
        room = core - blocked.sized(units(SPACE_METAL + GUARD))
        boxes = []
        parts = room
        for pattern, step_x, step_y in patterns:
            if parts.is_empty():
                break
            remaining = pya.Region()
            untouched = pya.Region()
            holder = scratch.create_cell("holder")
            holder.fill_region(parts, pattern.cell_index(), pattern.bbox(),
                               pya.Vector(units(step_x), 0), pya.Vector(0, units(step_y)), None,
                               remaining, pya.Vector(units(SPACE_FILLER + GUARD), units(SPACE_FILLER + GUARD)), untouched)
            grid = units(GRID)
            for instance in holder.each_inst():
                for transformation in instance.cell_inst.each_trans():
                    placed = pattern.bbox().transformed(transformation)
                    shift = pya.Vector(round(placed.left / grid) * grid - placed.left, round(placed.bottom / grid) * grid - placed.bottom)
                    boxes.append(placed.moved(shift))
            scratch.delete_cell(holder.cell_index())
            parts = remaining + untouched

        # Drop tiles that sit too close to a tile from a neighbouring piece of room
        space = units(SPACE_FILLER)
        bucket = units(2 * WIDTH_MAX)
        grid_index = {}
        added = pya.Region()
        for placed in boxes:
            column, row = placed.left // bucket, placed.bottom // bucket
            near_boxes = [other for i in (-1, 0, 1) for j in (-1, 0, 1) for other in grid_index.get((column + i, row + j), [])]
            clash = False
            for other in near_boxes:
                gap_x = max(other.left - placed.right, placed.left - other.right, 0)
                gap_y = max(other.bottom - placed.top, placed.bottom - other.top, 0)
                if gap_x * gap_x + gap_y * gap_y < space * space:
                    clash = True
                    break
            if not clash:
                grid_index.setdefault((column, row), []).append(placed)
                added.insert(placed)
        boxes = [placed for placed in added.each()]

        # Fill the tile only up to the target density, with the tiles spread evenly over it, so
        # that the whole chip stays under the global maximum (60%, rule Mn.k)
        tile_area = box.area()
        present = (kept & pya.Region(box)).area()
        offered = sum(placed.area() for placed in boxes)
        wanted = TARGETS[number] * tile_area - present
        if wanted <= 0:
            boxes = []
        elif wanted < offered:
            share = wanted / offered
            boxes.sort(key=lambda placed: (placed.bbox().bottom, placed.bbox().left))
            boxes = [placed for k, placed in enumerate(boxes) if int((k + 1) * share) > int(k * share)]
        added = pya.Region()
        for placed in boxes:
            added.insert(placed)
        before = [original.area(windows[k] & box) for k in near]
        extra = [kept.area(windows[k] & box) + added.area(windows[k] & box) for k in near]
        flattened = [(b.bbox().left, b.bbox().bottom, b.bbox().right, b.bbox().top) for b in boxes]
        result.append((number, near, before, extra, flattened))
    return result


# Fill the tiles in this process, or on N forked workers with -rd threads=N; either way the
# results are taken in tile order, so that the output is the same
workers = int(globals().get("threads", "1"))
before = {number: [0] * len(windows) for number in METALS.values()}
after = {number: [0] * len(windows) for number in METALS.values()}
added = {number: [0, 0] for number in METALS.values()}

def filled_tiles():
    if workers <= 1:
        yield from map(fill_tile, tile_boxes)
        return
    with multiprocessing.get_context("fork").Pool(workers) as pool:
        yield from pool.imap(fill_tile, tile_boxes, chunksize=2)


# Insert the fill only once every tile is done, so that no tile sees another's fill
results = []
for done, result in enumerate(filled_tiles(), 1):
    results.append(result)
    if done % 100 == 0 or done == len(tile_boxes):
        say(f"{done} of {len(tile_boxes)} tiles filled")
fill = {number: [] for number in METALS.values()}
for result in results:
    for number, near, original, final, flattened in result:
        for k, old, new in zip(near, original, final):
            before[number][k] += old
            after[number][k] += new
        for left, bottom, right, top_edge in flattened:
            added[number][1] += (right - left) * (top_edge - bottom)
        added[number][0] += len(flattened)
        fill[number] += flattened


def runs(values):
    # Split sorted coordinates into runs of one pitch, as (start, pitch, count)
    found = []
    first = 0
    while first < len(values):
        last = first
        pitch = values[first + 1] - values[first] if first + 1 < len(values) else 0
        while last + 1 < len(values) and values[last + 1] - values[last] == pitch:
            last += 1
        found.append((values[first], pitch, last - first + 1))
        first = last + 1
    return found


# Place the fill as arrays of one cell for each layer and tile shape, in the top cell. As a
# million loose boxes in the top cell, it kept sign-off's comparison of the GDS with the
# database busy for 91 minutes, against 57 as arrays (run base_eco2).
records = {number: 0 for number in METALS.values()}
for name, number in METALS.items():
    boxes = fill[number]
    if len(set(boxes)) != len(boxes):
        fail(f"{name} fill has two tiles in one place")
    rows = {}
    for left, bottom, right, top_edge in boxes:
        rows.setdefault((right - left, top_edge - bottom, bottom), []).append(left)
    columns = {}
    for (width, height, bottom), lefts in sorted(rows.items()):
        for left, pitch, count in runs(sorted(lefts)):
            columns.setdefault((width, height, left, pitch, count), []).append(bottom)
    cells = {}
    for (width, height, left, pitch, count), bottoms in sorted(columns.items()):
        if (width, height) not in cells:
            cell_name = f"{name}_FILL_{width}x{height}"
            if layout.has_cell(cell_name):
                fail(f"{source} already holds a cell {cell_name}")
            cell = layout.create_cell(cell_name)
            cell.shapes(layout.layer(number, FILLER)).insert(pya.Box(0, 0, width, height))
            cells[(width, height)] = cell.cell_index()
        for bottom, rise, count_y in runs(sorted(bottoms)):
            origin = pya.Trans(pya.Vector(left, bottom))
            if count == 1 and count_y == 1:
                top.insert(pya.CellInstArray(cells[(width, height)], origin))
            else:
                top.insert(pya.CellInstArray(cells[(width, height)], origin, pya.Vector(pitch or width, 0),
                                             pya.Vector(0, rise or height), count, count_y))
            records[number] += 1
    say(f"{name} fill: {len(boxes)} tiles in {records[number]} instances of {len(cells)} cells")

# Bound the metal of macros and pads, which the tiles skip, by their outlines
untiled = pya.Region(chip)
for box in tile_boxes:
    untiled -= pya.Region(box)
untiled += keepout
untiled.merge()
bound = [untiled.area(window) for window in windows]

# Drop the kit's metal fill cells
for instance in list(top.each_inst()):
    if instance.cell_index in replaced:
        instance.delete()
for index in replaced:
    if layout.cell(index).parent_cells() == 0:
        layout.delete_cell(index)

# Report the windows per layer, counting macros and pads as empty and as full
failed = False
print("metal_fill: layer     tiles  added mm2  worst before  worst after  best after  worst window after")
for name, number in METALS.items():
    old = [a / w.area() for a, w in zip(before[number], windows)]
    new = [a / w.area() for a, w in zip(after[number], windows)]
    full = [(a + b) / w.area() for a, b, w in zip(after[number], bound, windows)]
    worst = min(range(len(windows)), key=lambda k: new[k])
    print(f"metal_fill: {name}  {added[number][0]:8d}  {added[number][1] * dbu * dbu / 1e6:9.3f}  {min(old) * 100:11.1f}%  {new[worst] * 100:10.1f}%  {max(new) * 100:9.1f}%  {window_text(windows[worst])}")
    for k, window in enumerate(windows):
        note = "" if new[k] >= DENSITY_MIN else "  below the rule unless macros and pads make up the rest"
        print(f"metal_fill:   {name} window {window_text(window)} {old[k] * 100:5.1f}% -> {new[k] * 100:5.1f}% (at most {full[k] * 100:5.1f}%){note}")
    if min(full) < DENSITY_MIN or max(new) > DENSITY_MAX:
        failed = True

layout.write(target)
say(f"wrote {target}")
if failed:
    fail(f"a window is outside {DENSITY_MIN * 100:.0f}% to {DENSITY_MAX * 100:.0f}%")
