import colorsys
import re
import sys

import klayout.db as db
import klayout.lay as lay

cells_file, png_file = sys.argv[1:3]

# units: FIR and correlator columns shaded by sub-ADC, the rest by unit
units = {
    "fir": None, "corr": None,
    "u_coef_bank": 0xd08000, "u_slope_history": 0x008080, "u_frame_ctl": 0x800080,
    "u_dec_unpack": 0x00a000, "u_sum_fifo": 0xc00000, "u_step_fifo": 0xff4040,
    "u_ring_node": 0x4040ff, "u_regs": 0x8080ff, "top": 0x000000, "buffer": 0xc0c0c0,
    "tap": 0xe8e8e8, "pin": 0xff0000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("lane")
layers = {}


def layer_of(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


def unit_of(name, master):
    if name.startswith("pin:"):
        return "pin", 0xff0000
    if master.startswith("TAPCELL"):
        return "tap", units["tap"]
    column = re.match(r"(fir|corr)\[(\d+)\]", name)
    if column:
        hue = int(column.group(2)) / 40.0
        value = 0.95 if column.group(1) == "fir" else 0.55
        red, green, blue = colorsys.hsv_to_rgb(hue, 0.9, value)
        return f"{column.group(1)}{column.group(2)}", (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)
    head = name.split("/")[0]
    if head in units:
        return head, units[head]
    if re.match(r"(input|output|place|rebuffer|split|clone|hold|wire)\d+", name):
        return "buffer", units["buffer"]
    return "top", units["top"]


colors = {}
with open(cells_file) as lines:
    width, height = map(float, next(lines).split()[1:])
    for line in lines:
        name, master, *box = line.split()
        name = name.replace("\\", "")
        x0, y0, x1, y1 = (float(value) for value in box)
        key, color = unit_of(name, master)
        colors[key] = color
        top.shapes(layer_of(key)).insert(db.DBox(x0, y0, x1, y1))
top.shapes(layer_of("outline")).insert(db.DBox(0, 0, width, height))
colors["outline"] = 0x000000

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().cell("lane")
for key, number in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.fill_color = colors[key]
    node.frame_color = colors[key]
    node.dither_pattern = 1 if key == "outline" else 0
    node.width = 2 if key == "outline" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(db.DBox(-2, -2, width + 2, height + 2))
view.save_image(png_file, int(800 * width / height) + 16, 816)
