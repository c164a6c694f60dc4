#!/usr/bin/env python3
"""Write the top's supply bump feeds into the [power] table of signoff/lli_top.toml."""
import re
import sys

# M9 straps of each rail, from flow/lli_top/pdn.tcl: 20 um pitch, VSS 3.2 um west of VDD
VDD_STRAPS = [12.52 + 20 * k for k in range(13)]
VSS_STRAPS = [9.32 + 20 * k for k in range(13)]
STRAP_TOP = 400.9

# Each rail's bumps stand on a 40 um grid, the two grids 20 um apart in x and y.
# A bump feeds the 16 um of its strap under the pad, taken as nine points 2 um apart.
PITCH = 40.0
PAD_POINTS = [2.0 * k for k in range(9)]


def nearest(straps, x):
    return min(straps, key=lambda strap: abs(strap - x))


def bumps(straps, x0, y0):
    points = []
    # the last column snaps to the easternmost strap, so the east edge has bumps of both rails
    columns = sorted({nearest(straps, x0 + PITCH * i) for i in range(8) if x0 + PITCH * i < 280})
    for x in columns:
        y = y0
        while y < STRAP_TOP:
            points.extend(["M9", round(x, 2), y + d] for d in PAD_POINTS if y + d <= STRAP_TOP)
            y += PITCH
    return points


def table(name, points):
    rows = [", ".join(f'["{layer}", {x}, {y:.1f}]' for layer, x, y in points[i:i + 6])
            for i in range(0, len(points), 6)]
    return f"sources.{name} = [\n" + "".join(f"  {row},\n" for row in rows) + "]\n"


def main(path):
    text = open(path).read()
    block = ("# Supply bumps, written by scripts/bump_sources.py: each rail on a 40 um grid,\n"
             "# the VSS grid 20 um from the VDD grid in x and y, every bump on an M9 strap of\n"
             "# its rail. A bump feeds the 16 um of strap under its pad, as nine points.\n"
             "[power]\n"
             + table("VDD", bumps(VDD_STRAPS, 12.52, 12.0))
             + table("VSS", bumps(VSS_STRAPS, 32.52, 32.0)))
    pattern = re.compile(r"# Supply bumps.*?\n\[power\]\n(sources\.\w+ = \[\n(  .*\n)*\]\n)+", re.S)
    if not pattern.search(text):
        sys.exit(f"{path}: no [power] bump block found")
    open(path, "w").write(pattern.sub(lambda match: block, text, count=1))


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "signoff/lli_top.toml")
