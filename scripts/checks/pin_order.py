#!/usr/bin/env python3
"""Check the top's west-edge pins of a DEF or LEF against the pin order list."""
import argparse
import re
import sys

TOP = "lli_top"


class ReadError(Exception):
    pass


def read_list(path):
    pins = []
    group = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "group" and len(words) == 2:
                group = words[1]
            elif len(words) == 1 and group:
                pins.append((words[0], group))
            else:
                raise ReadError(f"{path}:{number}: cannot read {line!r}")
    if not pins:
        raise ReadError(f"{path}: no pins")
    names = [name for name, _ in pins]
    doubled = sorted({name for name in names if names.count(name) > 1})
    if doubled:
        raise ReadError(f"{path}: listed twice: {', '.join(doubled[:5])}")
    return pins


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# DEF

def transform(rect, origin, orientation):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orientation not in turn:
        raise ReadError(f"unknown orientation {orientation}")
    points = [turn[orientation](x, y) for x, y in corners]
    xs = [origin[0] + x for x, _ in points]
    ys = [origin[1] + y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def def_pins(path):
    units = None
    die = None
    section = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if inside:
                if line.startswith("END PINS"):
                    break
                section.append(line)
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4:
                    raise ReadError(f"{path}: die area is not a rectangle")
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("PINS "):
                inside = True
        else:
            raise ReadError(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise ReadError(f"{path}: no units or die area before the pins")

    pins = {}
    for entry in " ".join(section).split(";"):
        tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise ReadError(f"{path}: cannot read pin entry {' '.join(tokens[:6])!r}")
        name = plain(tokens[1])
        use = "SIGNAL"
        ports = []
        shapes = []
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word != "+":
                index += 1
                continue
            key = tokens[index + 1]
            index += 2
            if key == "USE":
                use = tokens[index]
            elif key == "SPECIAL":
                use = "SPECIAL"
            elif key == "PORT":
                if shapes:
                    raise ReadError(f"{path}: pin {name} has shapes of a port that is never placed")
            elif key == "LAYER":
                layer = tokens[index]
                while tokens[index] != "(":
                    index += 1
                numbers = []
                while len(numbers) < 4:
                    if tokens[index] not in "()":
                        numbers.append(float(tokens[index]))
                    index += 1
                shapes.append((layer, tuple(numbers)))
            elif key in ("POLYGON", "VIA"):
                raise ReadError(f"{path}: pin {name} has a {key} shape, which this check does not read")
            elif key in ("PLACED", "FIXED", "COVER"):
                origin = (float(tokens[index + 1]), float(tokens[index + 2]))
                orientation = tokens[index + 4]
                if not shapes:
                    raise ReadError(f"{path}: pin {name} is placed with no shape")
                ports += [(layer, transform(rect, origin, orientation)) for layer, rect in shapes]
                shapes = []
        if shapes:
            raise ReadError(f"{path}: pin {name} has shapes that are not placed")
        if use in ("POWER", "GROUND", "SPECIAL"):
            continue
        pins[name] = [(layer, tuple(value / units for value in rect)) for layer, rect in ports]
    return pins, die[0] / units


# LEF

def lef_pins(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^MACRO {TOP}\n(.*?)^END {TOP}", text, re.M | re.S)
    if not match:
        raise ReadError(f"{path}: no macro {TOP}")
    body = match.group(1)
    pins = {}
    for name, block in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"USE (\w+)", block)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = []
        layer = None
        for statement in block.split(";"):
            words = statement.split()
            while words and words[0] in ("PORT", "END"):
                words = words[1:]
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] in ("VIA", "POLYGON"):
                raise ReadError(f"{path}: pin {name} has a {words[0]} shape, which this check does not read")
            elif words and words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise ReadError(f"{path}: pin {name}: cannot read {' '.join(words)!r}")
                x1, y1, x2, y2 = map(float, words[1:])
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        pins[plain(name)] = shapes
    if not pins:
        raise ReadError(f"{path}: no signal pins in {TOP}")
    return pins, 0.0


# Order

def check(listed, pins, west, report):
    failures = []
    rank = {name: index for index, (name, _) in enumerate(listed)}
    group = dict(listed)
    missing = [name for name, _ in listed if name not in pins]
    extra = sorted(name for name in pins if name not in rank)
    if missing:
        failures.append(f"{len(missing)} listed pins missing from the view, such as {', '.join(missing[:5])}")
    if extra:
        failures.append(f"{len(extra)} pins not in the list, such as {', '.join(extra[:5])}")

    placed = []
    for name, shapes in pins.items():
        if not shapes:
            failures.append(f"{name} has no shape")
            continue
        box = (min(r[0] for _, r in shapes), min(r[1] for _, r in shapes),
               max(r[2] for _, r in shapes), max(r[3] for _, r in shapes))
        if abs(box[0] - west) > 1e-6:
            failures.append(f"{name} is not on the west edge (x {box[0]:.3f} um)")
            continue
        layers = "/".join(sorted({layer for layer, _ in shapes}))
        placed.append(((box[1] + box[3]) / 2, name, layers))
    placed.sort(key=lambda pin: -pin[0])

    crossings = 0
    for (y_north, north, _), (y_south, south, _) in zip(placed, placed[1:]):
        if abs(y_north - y_south) < 1e-6:
            failures.append(f"{north} and {south} share y {y_north:.3f} um")
        elif north in rank and south in rank and rank[north] > rank[south]:
            crossings += 1
            if crossings <= 8:
                failures.append(f"{north} (y {y_north:.3f}) lies north of {south} (y {y_south:.3f}), "
                                f"which the list puts first")
    if crossings > 8:
        failures.append(f"{crossings} neighbours out of order in all")

    if report:
        with open(report, "w") as handle:
            handle.write("Pin                  Group           Layer  y (um)\n")
            for y, name, layers in placed:
                handle.write(f"{name:20} {group.get(name, '-'):15} {layers:6} {y:.3f}\n")
    return failures, len(placed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("list", help="pin order list, north to south")
    parser.add_argument("view", help="DEF or LEF of lli_top")
    parser.add_argument("--report", help="table of the pins from north to south")
    options = parser.parse_args()
    try:
        listed = read_list(options.list)
        with open(options.view) as handle:
            head = handle.read(4096)
        if re.search(r"^DESIGN ", head, re.M) or options.view.endswith(".def"):
            pins, west = def_pins(options.view)
        else:
            pins, west = lef_pins(options.view)
        failures, count = check(listed, pins, west, options.report)
    except (ReadError, OSError, ValueError, IndexError) as error:
        print(f"pin_order: FAIL {error}")
        sys.exit(1)
    for failure in failures:
        print(f"pin_order: {failure}")
    if failures:
        print(f"pin_order: FAIL {options.view}")
        sys.exit(1)
    print(f"pin_order: PASS {options.view}, {count} pins in the order of {options.list}")


if __name__ == "__main__":
    main()
