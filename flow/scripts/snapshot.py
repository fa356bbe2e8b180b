import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# STYLES
# Colour, dither pattern (0 solid, 1 hollow) and frame width in pixels. The
# pins get a wide frame because they are far smaller than a pixel. Labels
# take the text colour, and their layer is white to hide the anchor dot.
fixed = {
    "die": ("#000000", 1, 1), "core": ("#808080", 1, 1), "macro": ("#9a9a9a", 2, 1),
    "blockage": ("#d02020", 5, 1), "tap": ("#e4e4e4", 0, 0), "buffer": ("#c8c8c8", 0, 0),
    "top": ("#505050", 0, 0), "strap": ("#a8b8d8", 1, 1), "pin": ("#d00000", 0, 4),
    "label": ("#ffffff", 1, 1),
}
names = {
    "macro": "SRAM macros", "blockage": "blockages", "tap": "tap cells", "buffer": "buffers, ICGs",
    "top": "top-level cells", "strap": "M9 straps", "pin": "signal pins",
}
palette = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf",
           "#bcbd22", "#393b79", "#98df8a", "#ffbb78", "#7b4173", "#c5b0d5", "#ff9896", "#e7ba52",
           "#aec7e8", "#637939", "#843c39", "#c49c94"]

# BOXES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
for line in open(boxes_file):
    kind, *values = line.split()
    x0, y0, x1, y1 = (float(value) for value in values)
    if kind not in layers:
        number = len(layers) + 1
        layers[kind] = (number, layout.layer(number, 0, kind))
    top.shapes(layers[kind][1]).insert(db.DBox(x0, y0, x1, y1))
if "die" not in layers:
    sys.exit("no die box in " + boxes_file)
units = sorted(kind for kind in layers if kind not in fixed)

# LEGEND
# A swatch and a name for each kind, in a column right of the die.
legend = units + ["macro", "blockage", "buffer", "top", "tap", "strap", "pin"]
legend = [kind for kind in legend if kind in layers]
die = top.dbbox_per_layer(layers["die"][1])
step = min(die.height() / len(legend), 8.0)
x = die.right + 0.05 * die.width()
layers["label"] = (1000, layout.layer(1000, 0, "label"))
for row, kind in enumerate(legend):
    y = die.top - (row + 1) * step
    top.shapes(layers[kind][1]).insert(db.DBox(x, y, x + 0.6 * step, y + 0.6 * step))
    label = db.DText(names.get(kind, kind), db.DTrans(x + step, y + 0.3 * step))
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layers["label"][1]).insert(label)

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-lazy-rendering", "false")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", "1")
index = view.show_layout(layout, False)
view.clear_layers()
order = ["die", "core", "tap", "buffer", "top"] + units + ["macro", "blockage", "strap", "pin", "label"]
for kind in order:
    if kind not in layers:
        continue
    if kind in fixed:
        colour, dither, width = fixed[kind]
    else:
        colour, dither, width = palette[units.index(kind) % len(palette)], 0, 0
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[kind][0]}/0@{index + 1}"
    properties.fill_color = properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = dither
    properties.width = width
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# IMAGE
# The labels have no extent, so the column width is set for them.
extent = top.dbbox().enlarged(0.02 * die.width(), 0.02 * die.width())
extent.right = die.right + 0.32 * die.width()
width = 960
height = round(width * extent.height() / extent.width())
view.zoom_box(extent)
view.save_image(png_file, width, height)
print(f"wrote {png_file}, {width} x {height}; units: {' '.join(units)}")
