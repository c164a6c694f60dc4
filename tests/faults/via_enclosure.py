# Drawn cases for the via enclosure deck, and the check of its report
#
# Run in KLayout's batch mode:
#   -rd mode=write -rd output=CASES.gds     draws the cases
#   -rd mode=check -rd report=CASES.lyrdb   compares the deck's markers with the cases
#
# Each case is one cut in a cell of its own, placed 2 um apart along x. A case marked
# True must be flagged under its rule, and one marked False must not be flagged at all.

import sys

import klayout.db as db
import klayout.rdb as rdb

LAYERS = {"M4": (40, 0), "V4": (45, 0), "M7": (70, 0), "V7": (75, 0), "M8": (80, 0)}
PITCH = 2.0

# name, rule, flagged, shapes (layer, left, bottom, right, top in nm, around a cut at 0,0)
CASES = [
    ("strap_end_9nm", "V7.M7.EN.1", True,
     [("V7", -16, -16, 16, 16), ("M7", -16, -600, 16, 25), ("M8", -27, -1000, 27, 1000)]),
    ("strap_end_11nm", "V7.M7.EN.1", False,
     [("V7", -16, -16, 16, 16), ("M7", -16, -600, 16, 27), ("M8", -27, -1000, 27, 1000)]),
    ("strap_through", "V7.M7.EN.1", False,
     [("V7", -16, -16, 16, 16), ("M7", -16, -600, 16, 600)]),
    ("wide_end_across", "V7.M7.EN.1", False,
     [("V7", -16, -16, 16, 16), ("M7", -27, -16, 27, 400)]),
    ("corner_only", "V7.M7.EN.1", True,
     [("V7", -16, -16, 16, 16), ("M7", -16, -16, 400, 400)]),
    ("cut_off_metal", "V7.M7.EN.1", True,
     [("V7", -16, -16, 16, 16), ("M7", -16, 0, 16, 600)]),
    ("wire_end_5nm", "V4.M4.EN.1", True,
     [("V4", -12, -12, 12, 12), ("M4", -400, -12, 17, 12)]),
    ("wire_end_11nm", "V4.M4.EN.1", False,
     [("V4", -12, -12, 12, 12), ("M4", -400, -12, 23, 12)]),
]


def write(output):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cases")
    indexes = {name: layout.layer(*number) for name, number in LAYERS.items()}
    for position, (name, _, _, shapes) in enumerate(CASES):
        cell = layout.create_cell(name)
        for layer, left, bottom, right, upper in shapes:
            cell.shapes(indexes[layer]).insert(db.Box(left, bottom, right, upper))
        offset = db.Trans(db.Vector(int(position * PITCH / layout.dbu), 0))
        top.insert(db.CellInstArray(cell.cell_index(), offset))
    layout.write(output)


def check(report):
    database = rdb.ReportDatabase("")
    database.load(report)
    names = [case[0] for case in CASES]
    flagged = {}
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name().strip("'")
        cell = database.cell_by_id(item.cell_id()).name()
        for value in item.each_value():
            # a marker sits in its case's cell, or in the top cell at the case's place
            if cell in names:
                position = names.index(cell)
            else:
                box = value.box() if value.is_box() else value.polygon().bbox()
                position = round(box.center().x / PITCH)
            flagged.setdefault(position, set()).add(rule)
    failures = 0
    for position, (name, rule, expected, _) in enumerate(CASES):
        rules = flagged.pop(position, set())
        if expected and rules != {rule}:
            print(f"via_enclosure: FAIL: {name} should be flagged under {rule} alone, got {sorted(rules)}")
            failures += 1
        elif not expected and rules:
            print(f"via_enclosure: FAIL: {name} should pass, flagged under {sorted(rules)}")
            failures += 1
        else:
            print(f"via_enclosure: {name}: {'flagged under ' + rule if expected else 'not flagged'}")
    for position, rules in flagged.items():
        print(f"via_enclosure: FAIL: marker {sorted(rules)} at x = {position * PITCH} um, where no case is drawn")
        failures += 1
    if failures:
        print(f"via_enclosure: FAIL: {failures} of {len(CASES)} cases")
        sys.exit(1)
    print(f"via_enclosure: PASS ({len(CASES)} cases)")


if mode == "write":
    write(output)
elif mode == "check":
    check(report)
else:
    raise SystemExit(f"via_enclosure: unknown mode {mode}")
