# ============================================================================
# picture.py
# Layout picture of the ECO with its cells marked
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, cells_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]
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

# ECO cells
# Each cell gets a 12 um square, so that it shows at the picture's scale
# of about 2 um a pixel.
layout = view.cellview(0).layout()
top = layout.top_cell()
marker = layout.layer(db.LayerInfo(255, 0, "ECO"))
count = 0
for line in open(cells_file):
    fields = line.split()
    if len(fields) < 4:
        continue
    x, y = float(fields[-2]), float(fields[-1])
    top.shapes(marker).insert(db.DBox(x - 6, y - 6, x + 6, y + 6))
    count += 1
if count == 0:
    sys.exit(f"no cells read from {cells_file}")
view.add_missing_layers()

# Cell outlines, SRAM straps, supply stripes and the ECO cells
shown = {"OUTLINE": "#3070c0", "Metal5": "#e08020", "TopMetal1": "#c02020", "ECO": "#10a010"}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current().dup()
    name = props.source_name or props.source.split("@")[0].split(" ")[0]
    if props.source_layer == 255:
        name = "ECO"
    props.visible = name in shown
    if props.visible:
        props.fill_color = int(shown[name][1:], 16)
        props.frame_color = int(shown[name][1:], 16)
        props.dither_pattern = {"OUTLINE": 1, "ECO": 0}.get(name, 5)
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
view.save_image(png_file, 1600, 820)
print(f"{count} ECO cells marked")
