#!/usr/bin/env python3
"""List the outline and pins of the top's LEF, or check a LEF against such a listing."""
import argparse
import hashlib
import math
import os
import re
import sys

TOP = "lli_top"
LISTING = "doc/generated/lli_top_pins.txt"
MACRO_SKIPPED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK"}
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"}


class ReadError(Exception):
    pass


# LEF

def tokens_of(text):
    words = []
    for line in text.splitlines():
        line = line.split("#", 1)[0].replace(";", " ; ")
        words += line.split()
    return words


class Tokens:
    def __init__(self, words, path):
        self.words = words
        self.path = path
        self.index = 0

    def peek(self):
        if self.index >= len(self.words):
            raise ReadError(f"{self.path}: ends inside a block")
        return self.words[self.index]

    def next(self):
        word = self.peek()
        self.index += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect(self, word, where):
        found = self.next()
        if found != word:
            raise ReadError(f"{self.path}: {where}: {found!r} where {word!r} belongs")


def read_port(tokens, pin):
    shapes = []
    layer = None
    while True:
        words = tokens.statement() if tokens.peek() != "END" else [tokens.next()]
        if words == ["END"]:
            break
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 5 and layer:
            x1, y1, x2, y2 = map(float, words[1:])
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        else:
            raise ReadError(f"{tokens.path}: pin {pin}: cannot read {' '.join(words)!r}")
    if not shapes:
        raise ReadError(f"{tokens.path}: pin {pin} has a port without shapes")
    return sorted(shapes)


def read_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "ports": []}
    while True:
        word = tokens.peek()
        if word == "END":
            tokens.next()
            tokens.expect(name, f"end of pin {name}")
            break
        if word == "PORT":
            tokens.next()
            pin["ports"].append(read_port(tokens, name))
            continue
        words = tokens.statement()
        if words[0] == "DIRECTION" and len(words) in (2, 3) and words[1] in DIRECTIONS:
            pin["direction"] = words[1]
        elif words[0] == "USE" and len(words) == 2 and words[1] in USES:
            pin["use"] = words[1]
        elif words[0] == "SHAPE" or words[0].startswith("ANTENNA"):
            pass
        else:
            raise ReadError(f"{tokens.path}: pin {name}: cannot read {' '.join(words)!r}")
    if pin["direction"] is None:
        raise ReadError(f"{tokens.path}: pin {name} has no direction")
    if not pin["ports"]:
        raise ReadError(f"{tokens.path}: pin {name} has no port")
    pin["ports"].sort()
    return pin


def read_lef(path, macro):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: missing")
    with open(path, "rb") as handle:
        data = handle.read()
    tokens = Tokens(tokens_of(data.decode()), path)
    units = None
    found = None
    while tokens.index < len(tokens.words):
        word = tokens.next()
        if word == "UNITS":
            while True:
                words = tokens.statement() if tokens.peek() != "END" else [tokens.next()]
                if words == ["END"]:
                    tokens.expect("UNITS", "end of units")
                    break
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = int(words[2])
        elif word == "MACRO":
            name = tokens.next()
            if name != macro:
                continue
            if found:
                raise ReadError(f"{path}: macro {macro} is defined twice")
            found = read_macro(tokens, macro)
    if not found:
        raise ReadError(f"{path}: no macro {macro}")
    if units is None:
        raise ReadError(f"{path}: no DATABASE MICRONS in its units")
    found["units"] = units
    found["sha256"] = hashlib.sha256(data).hexdigest()
    return found


def read_macro(tokens, macro):
    outline = {"size": None, "origin": (0.0, 0.0), "pins": {}}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.expect(macro, f"end of macro {macro}")
            break
        if word == "PIN":
            name = tokens.next()
            if name in outline["pins"]:
                raise ReadError(f"{tokens.path}: pin {name} is defined twice")
            outline["pins"][name] = read_pin(tokens, name)
        elif word == "OBS":
            while tokens.peek() != "END":
                tokens.statement()
            tokens.next()
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                raise ReadError(f"{tokens.path}: cannot read SIZE {' '.join(words)}")
            outline["size"] = (float(words[0]), float(words[2]))
        elif word == "ORIGIN":
            words = tokens.statement()
            if len(words) != 2:
                raise ReadError(f"{tokens.path}: cannot read ORIGIN {' '.join(words)}")
            outline["origin"] = (float(words[0]), float(words[1]))
        elif word in MACRO_SKIPPED:
            tokens.statement()
        else:
            raise ReadError(f"{tokens.path}: macro {macro}: cannot read statement {word}")
    if outline["size"] is None:
        raise ReadError(f"{tokens.path}: macro {macro} has no SIZE")
    if not outline["pins"]:
        raise ReadError(f"{tokens.path}: macro {macro} has no pins")
    return outline


# Listing

def pin_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def listing_text(outline, source):
    digits = max(3, math.ceil(math.log10(outline["units"])))

    def um(value):
        return f"{value:.{digits}f}"

    lines = [f"# Generated by scripts/top_pins.py from {source} (sha256 {outline['sha256']}). Do not edit.",
             "# Columns of a pin line: name, direction, use, port, layer, x1 y1 x2 y2 (um).",
             f"size {um(outline['size'][0])} {um(outline['size'][1])}",
             f"origin {um(outline['origin'][0])} {um(outline['origin'][1])}"]
    for name in sorted(outline["pins"], key=pin_key):
        pin = outline["pins"][name]
        for port, shapes in enumerate(pin["ports"], 1):
            for layer, rect in shapes:
                lines.append(f"pin {name} {pin['direction']} {pin['use']} {port} {layer} "
                             + " ".join(um(value) for value in rect))
    return "\n".join(lines) + "\n"


def read_listing(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: missing")
    listed = {"size": None, "origin": None, "pins": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] in ("size", "origin") and len(words) == 3:
                    listed[words[0]] = (float(words[1]), float(words[2]))
                elif words[0] == "pin" and len(words) == 10:
                    name, direction, use, port, layer = words[1:6]
                    port = int(port)
                    pin = listed["pins"].setdefault(name, {"direction": direction, "use": use, "ports": []})
                    if (pin["direction"], pin["use"]) != (direction, use) or port < 1:
                        raise ValueError
                    while len(pin["ports"]) < port:
                        pin["ports"].append([])
                    pin["ports"][port - 1].append((layer, tuple(map(float, words[6:]))))
                else:
                    raise ValueError
            except ValueError:
                raise ReadError(f"{path}:{number}: cannot read {line.strip()!r}")
    if listed["size"] is None or listed["origin"] is None or not listed["pins"]:
        raise ReadError(f"{path}: no size, origin or pins")
    for name, pin in listed["pins"].items():
        if not all(pin["ports"]):
            raise ReadError(f"{path}: pin {name} skips a port number")
        pin["ports"] = sorted(sorted(shapes) for shapes in pin["ports"])
    return listed


# Comparison

def compare(listed, outline):
    units = outline["units"]

    def grid(values):
        return tuple(round(value * units) for value in values)

    def port_set(ports):
        return {(number, layer, grid(rect)) for number, shapes in enumerate(ports, 1) for layer, rect in shapes}

    def shapes_text(shapes):
        return "; ".join(f"port {number} {layer} " + " ".join(f"{value / units:g}" for value in rect)
                         for number, layer, rect in sorted(shapes)[:3]) + (" ..." if len(shapes) > 3 else "")

    failures = []
    for key in ("size", "origin"):
        if grid(listed[key]) != grid(outline[key]):
            failures.append(f"{key} {listed[key][0]:g} {listed[key][1]:g} in the listing, "
                            f"{outline[key][0]:g} {outline[key][1]:g} in the LEF")

    missing = sorted(set(listed["pins"]) - set(outline["pins"]), key=pin_key)
    extra = sorted(set(outline["pins"]) - set(listed["pins"]), key=pin_key)
    if missing:
        failures.append(f"missing from the LEF ({len(missing)}): {', '.join(missing[:8])}")
    if extra:
        failures.append(f"not in the listing ({len(extra)}): {', '.join(extra[:8])}")

    changed = []
    for name in sorted(set(listed["pins"]) & set(outline["pins"]), key=pin_key):
        before, after = listed["pins"][name], outline["pins"][name]
        if (before["direction"], before["use"]) != (after["direction"], after["use"]):
            changed.append(f"{name} is {after['direction']} {after['use']} in the LEF, "
                           f"{before['direction']} {before['use']} in the listing")
        listed_shapes, lef_shapes = port_set(before["ports"]), port_set(after["ports"])
        if listed_shapes != lef_shapes:
            changed.append(f"{name}: {shapes_text(listed_shapes - lef_shapes) or 'nothing'} in the listing, "
                           f"{shapes_text(lef_shapes - listed_shapes) or 'nothing'} in the LEF")
    failures += changed[:10]
    if len(changed) > 10:
        failures.append(f"{len(changed)} differences in the pins in all")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help=f"LEF holding macro {TOP}")
    parser.add_argument("--listing", default=LISTING)
    parser.add_argument("--check", action="store_true", help="compare the LEF with the listing instead of writing it")
    parser.add_argument("--source", help="what the LEF is, for the listing's first line")
    parser.add_argument("--macro", default=TOP)
    options = parser.parse_args()

    try:
        outline = read_lef(options.lef, options.macro)
        if options.check:
            listed = read_listing(options.listing)
            failures = compare(listed, outline)
        else:
            if not options.source:
                raise ReadError("--source must say which LEF the listing is written from")
            with open(options.listing, "w") as handle:
                handle.write(listing_text(outline, options.source))
            print(f"top_pins: wrote {options.listing}, {len(outline['pins'])} pins")
            return
    except (ReadError, OSError, ValueError, UnicodeDecodeError) as error:
        print(f"top_pins: FAIL {error}")
        sys.exit(1)
    for failure in failures:
        print(f"top_pins: {failure}")
    if failures:
        print(f"top_pins: FAIL {options.lef} differs from {options.listing}")
        sys.exit(1)
    print(f"top_pins: PASS {options.lef}, size and {len(outline['pins'])} pins as in {options.listing}")


if __name__ == "__main__":
    main()
