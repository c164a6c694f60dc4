"""Hand-off GDS and LEF of both levels in the layout viewer's reader (VIEWS REPORT)."""

import sys

import klayout.db as db

views, report_path = sys.argv[1], sys.argv[2]
failures = []
lines = []


def say(line):
    print(line)
    lines.append(line)


def read_gds(level):
    layout = db.Layout()
    layout.read(f"{views}/{level}/{level}.gds")
    top = layout.cell(level)
    if top is None:
        failures.append(f"{level}.gds has no cell {level}")
        return layout, None
    box = top.dbbox()
    say(f"handoff_layout: {level}.gds top cell {level}, {box.width():.3f} x {box.height():.3f} um, "
        f"{layout.cells()} cells")
    return layout, top


def read_lef(level):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.lefdef_config.produce_obstructions = True
    layout.read(f"{views}/{level}/{level}.lef", options)
    macro = layout.cell(level)
    if macro is None:
        failures.append(f"{level}.lef has no macro {level}")
    return layout, macro


# GDS
shard_layout, shard_top = read_gds("lli_shard")
top_layout, top_top = read_gds("lli_top")
if top_top is not None:
    children = {}
    for instance in top_top.each_inst():
        name = instance.cell.name
        children[name] = children.get(name, 0) + 1
    shard_copies = children.get("lli_shard", 0)
    say(f"handoff_layout: lli_top.gds holds {shard_copies} copies of lli_shard")
    if shard_copies != 4:
        failures.append(f"lli_top.gds holds {shard_copies} copies of lli_shard, not 4")
    shard_cell = top_layout.cell("lli_shard")
    if shard_cell is not None and shard_cell.is_empty():
        failures.append("the lli_shard cell in lli_top.gds is empty")

# LEF
for level in ("lli_shard", "lli_top"):
    layout, macro = read_lef(level)
    if macro is None:
        continue
    by_layer = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = macro.shapes(index).size()
        if count:
            by_layer[info.name or str(info)] = by_layer.get(info.name or str(info), 0) + count
    say(f"handoff_layout: {level}.lef shapes by layer: "
        + ", ".join(f"{name} {count}" for name, count in sorted(by_layer.items())))

# Reserved M7 tracks in the top's LEF: x = 0.016 + 0.256 k must fall in no obstruction.
layout, macro = read_lef("lli_top")
if macro is not None:
    obstruction = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name.startswith("M7") and "OBS" in info.name.upper():
            obstruction.insert(macro.shapes(index))
    if obstruction.is_empty():
        failures.append("lli_top.lef has no M7 obstruction")
    else:
        box = macro.bbox()
        dbu = layout.dbu
        closed = 0
        track = 0
        x = 0.016
        while x < box.right * dbu:
            probe = db.Region(db.Box(round(x / dbu), box.bottom, round(x / dbu) + 1, box.top))
            if not (probe & obstruction).is_empty():
                closed += 1
            track += 1
            x = 0.016 + 0.256 * track
        say(f"handoff_layout: lli_top.lef M7 reserved tracks {track}, closed {closed}")
        if closed:
            failures.append(f"{closed} reserved M7 tracks are closed in lli_top.lef")

for failure in failures:
    say(f"handoff_layout: FAIL {failure}")
say("handoff_layout: FAIL" if failures else "handoff_layout: PASS")
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
