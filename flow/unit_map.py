# ============================================================================
# unit_map.py
# Picture of the placed cells coloured by unit
# ============================================================================

import collections
import sys

import klayout.db as db
import klayout.lay as lay

table_file, png_file = sys.argv[1], sys.argv[2]

colours = {
    "sram":           "#d0d0d0",
    "u_ingress":      "#e03030",
    "u_buffer":       "#3070c0",
    "u_correlator":   "#30a050",
    "u_refine":       "#a050c0",
    "u_select":       "#e0a020",
    "u_control":      "#20b0b0",
    "u_sequencer":    "#805020",
    "u_report_queue": "#e070b0",
}
other = "#909090"

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = {}
boxes = collections.defaultdict(list)

with open(table_file) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "die":
            die = db.Box(*map(int, fields[1:5]))
            continue
        unit = fields[0] if fields[0] in colours else "other"
        boxes[unit].append(db.Box(*map(int, fields[1:5])))

# Drawing order: SRAMs first, the ingress last
order = ["sram", "other"] + [unit for unit in colours if unit not in ("sram", "u_ingress")] + ["u_ingress"]
for number, unit in enumerate(order):
    layers[unit] = layout.layer(number + 1, 0)
    shapes = top.shapes(layers[unit])
    for box in boxes[unit]:
        shapes.insert(box)
outline = layout.layer(100, 0)
top.shapes(outline).insert(db.Path([db.Point(die.left, die.bottom), db.Point(die.right, die.bottom),
                                    db.Point(die.right, die.top), db.Point(die.left, die.top),
                                    db.Point(die.left, die.bottom)], 2000))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "units"
view.add_missing_layers()
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current().dup()
    number = node.source_layer
    unit = order[number - 1] if 0 < number <= len(order) else None
    colour = colours.get(unit, other) if unit else "#000000"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    view.set_layer_properties(properties, node)
    properties.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 820)
