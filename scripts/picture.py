# ---------------------------------------------------------------------------
# picture.py  Placement picture, cells coloured by unit
# ---------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/picture.py -rd boxes=CSV -rd png=PNG

import pya

# Units by instance name, first match wins
units = [
    ("lanes",     "g_lane",      0x2e7d32),
    ("post unit", "u_post_unit", 0xc62828),
    ("pre unit",  "u_pre_unit",  0xef6c00),
    ("sequencer", "u_sweep_seq", 0x6a1b9a),
    ("synapse",   "u_syn_array", 0x1565c0),
    ("load port", "u_load_port", 0x00838f),
    ("mesh link", "u_mesh_link", 0xf9a825),
    ("registers", "u_reg",       0x8d6e63),
    ("other",     "",            0x90a4ae),
]
macro_colour = 0x303030

layout = pya.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("placement")
macro_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)
unit_layers = [layout.layer(index, 0) for index in range(len(units))]

with open(boxes) as stream:
    for line in stream:
        name, master, x0, y0, x1, y1 = line.strip().rsplit(",", 5)
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if master == "die":
            canvas.shapes(die_layer).insert(box)
        elif master.startswith("fakeram"):
            canvas.shapes(macro_layer).insert(box)
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            index = next(i for i, unit in enumerate(units) if unit[1] in name)
            canvas.shapes(unit_layers[index]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
styles = [(f"{index}/0", unit[2], 0) for index, unit in enumerate(units)]
styles += [("100/0", macro_colour, 0), ("101/0", 0x000000, 1)]
for source, colour, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png, 1600, 1000)
