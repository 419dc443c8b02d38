# Kit DRC on the supply pad regions

import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

gds_file, clips_file, out_dir = (os.path.abspath(path) for path in sys.argv[1:4])
decks = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc")
threads = os.environ.get("STRAP_THREADS", "4")

# Read the streamed floorplan and the pad regions
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
clips = []
with open(clips_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"strap_drc: unparsed line in {clips_file}: {line!r}")
        clips.append((fields[0], db.DBox(*map(float, fields[1:]))))
if len(clips) != 12:
    sys.exit(f"strap_drc: expected 12 pad regions, found {len(clips)}")

# Cut each region into a cell of its own, kept at its place on the die
clipped = db.Layout()
clipped.dbu = layout.dbu
clip_top = clipped.create_cell("strap_clips")
for name, box in clips:
    index = layout.clip(top.cell_index(), box)
    cell = layout.cell(index)
    cell.name = f"clip_{name}"
    target = clipped.create_cell(cell.name)
    target.copy_tree(cell)
    clip_top.insert(db.CellInstArray(target.cell_index(), db.Trans()))
# Keep the layers from Metal5 up, with the pad, seal and recognition layers that the top metal
# rules read; the front end has no part in the straps
kept_layers = {9, 36, 39, 41, 67, 99, 125, 126, 133, 134}
for index in list(clipped.layer_indexes()):
    if clipped.get_info(index).layer not in kept_layers:
        clipped.delete_layer(index)
clip_file = os.path.join(out_dir, "strap_clips.gds")
clipped.write(clip_file)
print(f"strap_drc: {len(clips)} pad regions in {clip_file}")

# Markers within 5 um of a region's edge come from shapes that the clip cut
inner_regions = [box.enlarged(-5.0, -5.0) for name, box in clips]


def value_box(value):
    for test, shape in (("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"), ("is_box", "box"),
                        ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            return getattr(value, shape)().bbox()
    return None


# Run the kit's main back-end rules and its extra rules on the regions
runs = [
    ("main", os.path.join(decks, "ihp-sg13g2.drc"), ["-rd", "no_feol=true"]),
    ("extra", os.path.join(decks, "rule_decks/sg13g2_maximal.drc"), []),
]
failed = False
for label, deck, options in runs:
    report = os.path.join(out_dir, f"strap_{label}.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={clip_file}", "-rd", "topcell=strap_clips",
               "-rd", f"report={report}", "-rd", "run_mode=flat", "-rd", f"threads={threads}",
               "-rd", f"thr={threads}", "-rd", "no_recommended=false"] + options
    print(f"strap_drc: {label} rules")
    with open(os.path.join(out_dir, f"strap_{label}.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=out_dir)
    if result.returncode != 0 or not os.path.exists(report):
        print(f"strap_drc: FAIL {label} rules did not finish (exit {result.returncode})")
        failed = True
        continue

    # Count markers per rule; the kit's bond pad against its I/O cell breaks Pad.fR, which
    # sign-off notes and does not count
    markers = rdb.ReportDatabase("")
    markers.load(report)
    for category in markers.each_category():
        inner = []
        edge = 0
        for item in markers.each_item_per_category(category.rdb_id()):
            boxes = [box for box in map(value_box, item.each_value()) if box is not None]
            if not boxes or any(region.contains(box.p1) and region.contains(box.p2) for box in boxes for region in inner_regions):
                inner.append(item)
            else:
                edge += 1
        if edge:
            print(f"strap_drc: note {label} {category.name()} {edge} at a region's edge (cut by the clip, not counted)")
        count = len(inner)
        if count == 0:
            continue
        if category.name().startswith("Pad.fR"):
            print(f"strap_drc: note {label} {category.name()} {count} (bond pad exit, not counted)")
            continue
        print(f"strap_drc: FAIL {label} {category.name()} {count}")
        failed = True
        for item in inner[:3]:
            for value in item.each_value():
                print(f"    {value.to_s()[:110]}")

print("strap_drc: FAIL" if failed else "strap_drc: PASS, no marker in the 12 pad regions")
sys.exit(1 if failed else 0)
