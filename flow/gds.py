# GDS of a level: the routed DEF with the layouts of its cells and blocks merged in
#   klayout -zz -r flow/gds.py -rd tech=LYT -rd routed=DEF -rd lefs="..." -rd cells="..." \
#     -rd empty=REGEX -rd out=GDS

import os
import re
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The reader takes relative LEF paths from the DEF's folder.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]

layout = pya.Layout()
layout.read(routed, options)
top = layout.top_cell()

macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
used = {cell.name for cell in layout.each_cell() if cell.name in macros}

# Cell layouts
# Each cell that a GDS file holds overwrites the LEF view that the DEF reader made of it.
# Cells of the files that the design does not use are dropped again.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
found = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    found.update(cell.name for cell in library.each_cell())
    layout.read(path, merge)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Cells without a layout of their own are left empty: the SRAM stand-ins have none.
allowed_empty = re.compile(empty)
missing = sorted(name for name in used - found if not allowed_empty.fullmatch(name))
if missing:
    raise RuntimeError("gds: no layout for " + " ".join(missing))
for name in used - found:
    layout.cell(name).clear()

# Pins as metal
# A pin shape lies on its own datatype, and the wire that meets it from the level above
# may cover only its outer part, so each pin shape of the top cell goes onto its metal too.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    top.shapes(layout.layer(info.layer, 0)).insert(top.shapes(index))

# Without timestamps, so that the same layout always streams to the same file, which the
# top's sign-off matches against the shard's own run.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print("gds: %s written, %d of %d cells with a layout" % (out, len(used & found), len(used)))
