# ============================================================================
# picture.py
# Layout picture from a DEF and the kit's LEF views
# ============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef")

# Views
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef", sram]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (0/0)"

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# Spare groups
# Each group is marked by a 30 um square at its centre, so that it shows at
# the picture's scale of about 2 um a pixel.
text = open(def_file).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
groups = {}
for group, x, y in re.findall(r"- (spare_\d+)_\S+ \S+ \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", text):
    groups.setdefault(group, []).append((int(x) / scale, int(y) / scale))
layout = view.cellview(0).layout()
marker = layout.layer(db.LayerInfo(255, 0, "SPARE"))
for places in groups.values():
    x = sum(place[0] for place in places) / len(places)
    y = sum(place[1] for place in places) / len(places)
    layout.top_cell().shapes(marker).insert(db.DBox(x - 15, y - 15, x + 15, y + 15))
view.add_missing_layers()

# Cell outlines, SRAM straps, supply stripes and spare groups only
shown = {"OUTLINE": "#3070c0", "Metal5": "#e08020", "TopMetal1": "#c02020", "SPARE": "#10a010"}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    name = props.source_name or props.source.split("@")[0].split(" ")[0]
    if props.source_layer == 255:
        name = "SPARE"
    props.visible = name in shown
    if props.visible:
        props.fill_color = int(shown[name][1:], 16)
        props.frame_color = int(shown[name][1:], 16)
        props.dither_pattern = {"OUTLINE": 1, "SPARE": 0}.get(name, 5)
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
view.save_image(png_file, 1600, 820)
print(f"{len(groups)} spare groups marked")
