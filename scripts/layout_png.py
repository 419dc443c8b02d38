# Layout picture for the README
#
# klayout -zz -r scripts/layout_png.py -rd gds=GDS -rd png=PNG [-rd width=PIXELS]
# klayout -zz -r scripts/layout_png.py -rd def=DEF -rd lefs=LEF,LEF,... -rd png=PNG
import os
import sys

import pya


def fail(message):
    print(message, flush=True)
    sys.exit(1)


gds = globals().get("gds")
def_file = globals().get("def")
png = globals().get("png")
width = int(globals().get("width", "1200"))
source = gds or def_file
if not source or not png:
    fail("layout_png: give -rd gds=FILE or -rd def=FILE, and -rd png=FILE")
if not os.path.exists(source):
    fail(f"layout_png: no layout at {source}")

view = pya.LayoutView()
if gds:
    view.load_layout(gds, True)
else:
    # a DEF shows each cell and macro by its LEF outline and pins
    options = pya.LoadLayoutOptions()
    lefs = [name for name in globals().get("lefs", "").split(",") if name]
    for name in lefs:
        if not os.path.exists(name):
            fail(f"layout_png: no LEF at {name}")
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    view.load_layout(def_file, options, True)
layer_file = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if not os.path.exists(layer_file):
    fail(f"layout_png: no layer properties at {layer_file}")
view.load_layer_props(layer_file)
view.max_hier()
view.zoom_fit()

# show the top metals and the macros' outlines, as a plot of the floorplan
cell = view.active_cellview().layout().top_cell()
box = cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.save_image(png, width, height)
print(f"layout_png: {source} ({box.width():.0f} x {box.height():.0f} um) to {png}, {width} x {height} pixels")
