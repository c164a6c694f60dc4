# Heat map of the global route's use of capacity per gcell, from flow/route_usage.tcl
#   klayout -zz -r flow/usage_image.py -rd usage=CSV -rd outlines=CSV -rd title=TEXT \
#     -rd out=PNG -rd width=PIXELS

import csv
import pya

with open(outlines) as table:
    outline_rows = list(csv.DictReader(table))
die = next(pya.DBox(*(float(row[key]) for key in ("x_min", "y_min", "x_max", "y_max")))
           for row in outline_rows if row["kind"] == "die")

# Picture frame, with room for the key to the east of the die
margin = die.width() * 0.03
key_width = die.width() * 0.06
frame = pya.DBox(die.left - margin, die.bottom - margin,
                 die.right + margin + key_width + die.width() * 0.12, die.top + margin * 2.5)
pixels = int(width)
pixel = frame.width() / pixels
text_size = pixel * 14

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("usage")

# Colour bands
# Ten bands of 10% from pale yellow to dark red, and black above 100% for overflow.
band_colours = [0xfff7bc, 0xfee391, 0xfec44f, 0xfe9929, 0xf46d1f, 0xec4a1c, 0xd7301f,
                0xb30000, 0x8c0008, 0x67000d, 0x000000]
bands = [pya.Region() for _ in band_colours]

# Gcells
with open(usage) as table:
    for row in csv.DictReader(table):
        share = float(row["usage"])
        band = min(int(share * 10), 9) if share <= 1.0 else 10
        box = pya.DBox(float(row["x_min"]), float(row["y_min"]), float(row["x_max"]), float(row["y_max"]))
        bands[band].insert(box.to_itype(layout.dbu))
for band, region in enumerate(bands):
    top.shapes(layout.layer(10 + band, 0)).insert(region.merged())

# Die, SRAMs and blocks
# Outlines are drawn as paths, since the view has no hollow fill to offer here.
line_layers = {"die": layout.layer(1, 0), "sram": layout.layer(2, 0), "block": layout.layer(3, 0)}
line_widths = {"die": 1.5, "sram": 1.5, "block": 2.5}
text_layer = layout.layer(4, 0)


def outline(box, kind):
    corners = [box.p1, pya.DPoint(box.right, box.bottom), box.p2, pya.DPoint(box.left, box.top), box.p1]
    top.shapes(line_layers[kind]).insert(pya.DPath(corners, pixel * line_widths[kind]))


def label(text, x, y, size=text_size):
    shape = pya.DText(text, x, y)
    shape.size = size
    top.shapes(text_layer).insert(shape)


for row in outline_rows:
    box = pya.DBox(*(float(row[key]) for key in ("x_min", "y_min", "x_max", "y_max")))
    outline(box, row["kind"])
    if row["kind"] == "block":
        label(row["name"], box.left + text_size, box.top - text_size * 2)

# Colour key
step = max(die.height() * 0.5 / len(band_colours), text_size * 2.5)
key_left = die.right + margin
for band in range(len(band_colours)):
    box = pya.DBox(key_left, die.bottom + band * step, key_left + key_width, die.bottom + (band + 1) * step)
    top.shapes(layout.layer(10 + band, 0)).insert(box)
    outline(box, "die")
    label("%d%%" % (band * 10), box.right + pixel * 6, box.bottom - text_size * 0.4)
label("100%", key_left + key_width + pixel * 6, die.bottom + 10 * step - text_size * 0.4)
label("over", key_left + key_width + pixel * 6, die.bottom + 11 * step - text_size * 0.4)
label(title, die.left, die.top + margin * 0.7)

# Picture
# Layers later in the list are drawn over the earlier ones.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.max_hier()
styles = [("%d/0" % (10 + band), colour) for band, colour in enumerate(band_colours)]
styles += [("1/0", 0x404040), ("2/0", 0x2060c0), ("3/0", 0x000000), ("4/0", 0x000000)]
for source, colour in styles:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_box(frame)
view.save_image(out, pixels, int(pixels * frame.height() / frame.width()))
