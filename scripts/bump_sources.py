#!/usr/bin/env python3
"""Write the top's supply bump feeds into the [power] table of signoff/lli_top.toml."""
import math
import re
import sys

# M9 straps of each rail, from flow/lli_top/pdn.tcl: 20 um pitch, VSS 3.2 um west of VDD,
# each running from y = 4.311 to 400.959 um in the top's LEF
VDD_STRAPS = [12.52 + 20 * k for k in range(13)]
VSS_STRAPS = [9.32 + 20 * k for k in range(13)]
STRAP_BOTTOM = 4.311
STRAP_TOP = 400.959
DIE_WIDTH = 270.216

# Each rail's bumps stand on a 40 um grid, the VSS grid 20 um north of the VDD grid and on
# the VSS strap nearest 20 um east of it. A bump feeds the 16 um of its strap under the pad,
# taken as nine points 2 um apart.
PITCH = 40.0
PAD = 16.0
PAD_POINTS = [2.0 * k for k in range(9)]
VDD_WEST = 12.52

# The two rails' rows alternate every half pitch, and as many as fit on the straps are
# centred in their height, so that every pad lies wholly on its strap.
ROWS = int((STRAP_TOP - STRAP_BOTTOM - PAD) // (PITCH / 2)) + 1
SOUTH_FOOT = math.floor(10 * (STRAP_TOP + STRAP_BOTTOM - PAD - (ROWS - 1) * PITCH / 2) / 2) / 10


def nearest(straps, x):
    return min(straps, key=lambda strap: abs(strap - x))


def columns(straps, west):
    first = nearest(straps, west)
    found = []
    x = first
    while x + PAD / 2 <= DIE_WIDTH:
        if x - PAD / 2 >= 0 and any(abs(strap - x) < 1e-6 for strap in straps):
            found.append(round(x, 2))
        x += PITCH
    return found


def bumps(xs, south):
    points = []
    for x in xs:
        y = south
        while y + PAD <= STRAP_TOP:
            points.extend(["M9", x, round(y + d, 1)] for d in PAD_POINTS)
            y += PITCH
    return points


def table(name, points):
    rows = [", ".join(f'["{layer}", {x}, {y:.1f}]' for layer, x, y in points[i:i + 6])
            for i in range(0, len(points), 6)]
    return f"sources.{name} = [\n" + "".join(f"  {row},\n" for row in rows) + "]\n"


def main(path):
    text = open(path).read()
    vdd_columns = columns(VDD_STRAPS, VDD_WEST)
    vss_columns = columns(VSS_STRAPS, VDD_WEST + PITCH / 2)
    vdd = bumps(vdd_columns, SOUTH_FOOT)
    vss = bumps(vss_columns, SOUTH_FOOT + PITCH / 2)
    block = ("# Supply bumps, written by scripts/bump_sources.py: each rail on a 40 um grid,\n"
             f"# the VSS grid {PITCH / 2:g} um north of the VDD grid and {vss_columns[0] - vdd_columns[0]:.1f} um east of it."
             " Every pad\n# lies on the die and on its M9 strap, and feeds the 16 um of strap under it\n"
             "# as nine points.\n"
             "[power]\n"
             + table("VDD", vdd)
             + table("VSS", vss))
    pattern = re.compile(r"# Supply bumps.*?\n\[power\]\n(sources\.\w+ = \[\n(  .*\n)*\]\n)+", re.S)
    if not pattern.search(text):
        sys.exit(f"{path}: no [power] bump block found")
    open(path, "w").write(pattern.sub(lambda match: block, text, count=1))


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "signoff/lli_top.toml")
