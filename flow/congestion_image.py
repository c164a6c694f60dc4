# Congestion map of a level after global route
#   klayout -zz -r flow/congestion_image.py -rd placed=DEF -rd lefs="..." \
#     -rd congestion=REPORT -rd out=PNG -rd width=PIXELS

import os
import re
import pya

# Macro sizes from their LEF
sizes = {}
for path in lefs.split():
    with open(path) as lef:
        for name, width_um, height_um in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read(), re.M | re.S):
            sizes[name] = (float(width_um), float(height_um))

# Die and macros from the DEF
with open(placed) as source:
    text = source.read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [float(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
marker_layer = layout.layer(3, 0)
top.shapes(die_layer).insert(pya.DBox(*die))
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
macros = 0
for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", components, re.M):
    if master not in sizes:
        continue
    width_um, height_um = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width_um, height_um = height_um, width_um
    x0, y0 = float(x) / units, float(y) / units
    top.shapes(macro_layer).insert(pya.DBox(x0, y0, x0 + width_um, y0 + height_um))
    macros += 1

# Overflow
# The flow's router lists each gcell edge over its adjusted capacity with its box in microns,
# and writes no report where no edge is over. A report left by an earlier route in the same
# build folder would be drawn as if it were this one's, so draw from a fresh build.
edges = 0
if os.path.exists(congestion):
    with open(congestion) as report:
        for line in report:
            found = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", line)
            if found:
                top.shapes(marker_layer).insert(pya.DBox(*(float(value) for value in found.groups())))
                edges += 1
else:
    print("congestion image: no report %s, so the global route left no overflowing edge" % congestion)
print("congestion image: %d macros, %d overflowing edges" % (macros, edges))

# Picture
# Layers later in the list are drawn over the earlier ones.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for source, frame, fill, pattern, line in (
        ("1/0", 0x404040, 0xffffff, 0, 1),
        ("2/0", 0x406080, 0xc0d8f0, 0, 1),
        ("3/0", 0xd00000, 0xff0000, 0, 2)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    node.width = line
    view.insert_layer(view.end_layers(), node)
box = top.dbbox().enlarged(2.0, 2.0)
view.zoom_box(box)
pixels = int(width)
view.save_image(out, pixels, int(pixels * box.height() / box.width()))
