# ---------------------------------------------------------------------------
# drop_map.py  Static drop map of one rail
# ---------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/drop_map.py -rd voltage=CSV -rd boxes=TSV
#   -rd spots=TSV -rd load=LOAD -rd rail=NET -rd supply=V -rd title=TEXT -rd png=PNG

import math
import sys

import pya

tile_um = 2.0
colours = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8, 0xffffbf,
           0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026, 0x67001f]


def fail(message):
    print(f"drop_map: FAIL, {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

reference = float(supply) if rail == "VDD" else 0.0

die = None
macros = []
with open(boxes) as stream:
    for line in stream:
        name, master, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
        box = tuple(float(value) for value in (x0, y0, x1, y1))
        if master == "die":
            die = box
        else:
            macros.append((name, box))
if die is None:
    fail(f"no die in {boxes}")

drops = {}
worst = 0.0
pins = 0
with open(voltage) as stream:
    header = stream.readline()
    for number, line in enumerate(stream, start=2):
        fields = line.strip().split(",")
        try:
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
        except (IndexError, ValueError):
            fail(f"{voltage} line {number} unreadable")
        drop = abs(volts - reference)
        key = (int((x - die[0]) // tile_um), int((y - die[1]) // tile_um))
        drops[key] = max(drops.get(key, 0.0), drop)
        worst = max(worst, drop)
        pins += 1
if pins == 0:
    fail(f"{voltage} holds no pin")

marks = []
with open(spots) as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 6 and fields[0] == load and fields[1] == rail:
            marks.append((fields[2], float(fields[3]), float(fields[4]), float(fields[5])))

# Scale from zero to the worst drop, rounded up to 0.5 mV
top_mv = max(0.5, math.ceil(worst * 2000.0) / 2.0)
step_mv = top_mv / len(colours)

# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("drop_map")
bin_layers = [layout.layer(index, 0) for index in range(len(colours))]
macro_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)
mark_layer = layout.layer(103, 0)


def um_box(x0, y0, x1, y1):
    return pya.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))


def label(text, x, y):
    canvas.shapes(text_layer).insert(pya.Text(text, pya.Trans(pya.Vector(round(x * 1000), round(y * 1000)))))


# Tiles, each the worst pin inside it
for (column, row), drop in drops.items():
    index = min(len(colours) - 1, int(drop * 1000.0 / step_mv))
    x0 = die[0] + column * tile_um
    y0 = die[1] + row * tile_um
    canvas.shapes(bin_layers[index]).insert(um_box(x0, y0, x0 + tile_um, y0 + tile_um))

canvas.shapes(die_layer).insert(um_box(*die))
for name, box in macros:
    canvas.shapes(macro_layer).insert(um_box(*box))

# Worst spots
for rank, x, y, drop_mv in marks:
    canvas.shapes(mark_layer).insert(um_box(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
    label(f"{rank}: {drop_mv:.2f} mV", x + 2.5, y + 1.0)

# Scale beside the die
scale_x = die[2] + 8.0
bar_height = (die[3] - die[1]) / len(colours)
for index in range(len(colours)):
    y0 = die[1] + index * bar_height
    canvas.shapes(bin_layers[index]).insert(um_box(scale_x, y0, scale_x + 8.0, y0 + bar_height))
    label(f"{index * step_mv:.2f}", scale_x + 10.0, y0)
label(f"{top_mv:.2f} mV", scale_x + 10.0, die[3] - 4.0)
label(title, die[0], die[3] + 4.0)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
styles = [(f"{index}/0", colour, 0) for index, colour in enumerate(colours)]
styles += [("100/0", 0x202020, 1), ("101/0", 0x000000, 1), ("102/0", 0x000000, 1), ("103/0", 0x000000, 0)]
for source, colour, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(pya.DBox(die[0] - 4.0, die[1] - 4.0, scale_x + 40.0, die[3] + 12.0))
view.save_image(png, 800, 500)
print(f"drop_map: {rail} {load}, {pins} pins, worst {worst * 1000.0:.2f} mV, {png}")
