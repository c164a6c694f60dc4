#!/usr/bin/env python3
"""Write the integration tables of lli_top from the hand-off views of a build."""
import argparse
import csv
import bisect
import hashlib
import json
import importlib.util
import os
import re
import sys
import tomllib

TOP = "lli_top"
SHARD = "lli_shard"
CLOCKS = ["core_clk", "reg_clk"]
CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
CLOCK_TRANSITION_PS = 20.0
OUTPUT_PINS = {"Y", "QN", "GCLK", "SN", "CON", "L", "H", "rd_out"}
SCAN_FLOP = re.compile(r"SDF[HL]x")
NUMBER_WORDS = {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6, "seven": 7, "eight": 8,
                "nine": 9, "ten": 10, "eleven": 11, "twelve": 12}


class ReadError(Exception):
    pass


def fail(message):
    raise ReadError(message)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    with open(path) as handle:
        return handle.read()


def need(pattern, text, where, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        fail(f"{where}: no match for {pattern!r}")
    return match


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def bus_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bit_range(bits):
    return f"[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"[{bits[0]}]"


def progression(values, unit_index="k"):
    """Write sorted values as runs of a constant step, for example 12.52 + 20k, k = 0 to 12."""
    values = sorted(values)
    parts = []
    start = 0
    while start < len(values):
        end = start + 1
        if end < len(values):
            step = values[end] - values[start]
            while end + 1 < len(values) and abs(values[end + 1] - values[end] - step) < 1e-6:
                end += 1
            if end - start < 2:
                end = start
        else:
            end = start
        if end > start:
            parts.append(f"{number(values[start])} + {number(values[start + 1] - values[start])}"
                         f"{unit_index}, {unit_index} = 0 to {end - start}")
        else:
            parts.append(number(values[start]))
        start = end + 1
    return ", ".join(parts)


def table(header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


# Views and checksums

def check_sums(folder, names):
    sums = {}
    for line in read(os.path.join(folder, "SHA256SUMS")).splitlines():
        digest, name = line.split(None, 1)
        sums[name.lstrip("*")] = digest
    for name in names:
        if name not in sums:
            fail(f"{folder}/SHA256SUMS: no entry for {name}")
        digest = hashlib.sha256()
        with open(os.path.join(folder, name), "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
        if digest.hexdigest() != sums[name]:
            fail(f"{folder}/{name}: checksum differs from SHA256SUMS")
    return hashlib.sha256(read(os.path.join(folder, "SHA256SUMS")).encode()).hexdigest()


# Port order of the interface document

def interface_ports(path):
    text = read(path)
    ports = []
    titles = [(match.start(), match.group(1)) for match in re.finditer(r"^(\S.*)\n-+\n", text, re.M)]
    for match in re.finditer(r"^``(\w+)(?:\[(\d+):(\d+)\])?``\s+(in|out)\s", text, re.M):
        name, high, low, direction = match.groups()
        bits = list(range(int(low), int(high) + 1)) if high else [None]
        title = [title for start, title in titles if start < match.start()]
        if not title:
            fail(f"{path}: port {name} stands under no section")
        ports.append((name, direction, bits, title[-1]))
    if len(ports) < 10:
        fail(f"{path}: found only {len(ports)} port rows")
    return ports


# LEF

def lef_macro(path, macro):
    text = read(path)
    body = need(rf"^MACRO {macro}\n(.*?)^END {macro}", text, path, re.M | re.S).group(1)
    width, height = map(float, need(r"SIZE ([\d.]+) BY ([\d.]+)", body, path).groups())
    pins = {}
    for name, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        shapes = []
        for layer, rects in re.findall(r"LAYER (\w+) ;\n((?:\s+RECT[^;]*;\n)+)", block):
            for rect in re.findall(r"RECT\s+([-\d.\s]+);", rects):
                shapes.append((layer, tuple(map(float, rect.split()))))
        if not shapes:
            fail(f"{path}: pin {name} has no shapes")
        use = re.search(r"USE (\w+)", block)
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstruction = need(r"^  OBS\n(.*?)^  END$", body, path, re.M | re.S).group(1)
    blocked = {}
    for layer, rects in re.findall(r"LAYER (\w+) ;\n((?:\s+RECT[^;]*;\n)+)", obstruction):
        blocked[layer] = [tuple(map(float, rect.split())) for rect in re.findall(r"RECT\s+([-\d.\s]+);", rects)]
    return width, height, pins, blocked


def pin_place(shape, width, height):
    layer, (x1, y1, x2, y2) = shape
    if x1 <= 1e-6:
        return "west", layer, (y1 + y2) / 2
    if x2 >= width - 1e-6:
        return "east", layer, (y1 + y2) / 2
    if y1 <= 1e-6:
        return "south", layer, (x1 + x2) / 2
    if y2 >= height - 1e-6:
        return "north", layer, (x1 + x2) / 2
    fail(f"pin shape {shape} does not touch the block edge")


def pin_table(ports, width, height, pins):
    signal = {name for name, (use, _) in pins.items() if use == "SIGNAL"}
    listed = set()
    rows = []
    for name, direction, bits, _ in ports:
        names = [name if bit is None else f"{name}[{bit}]" for bit in bits]
        for pin in names:
            if pin not in pins:
                fail(f"LEF has no pin {pin}, listed in the interface document")
            if len(pins[pin][1]) != 1:
                fail(f"LEF pin {pin} has {len(pins[pin][1])} shapes, expected one")
        listed.update(names)
        places = [pin_place(pins[pin][1][0], width, height) for pin in names]
        sides = {side for side, _, _ in places}
        layers = sorted({layer for _, layer, _ in places})
        if len(sides) != 1:
            fail(f"{name}: pins on more than one side")
        positions = sorted(position for _, _, position in places)
        label = f"``{name}{bit_range(bits) if bits[0] is not None else ''}``"
        if len(positions) == 1:
            rows.append([label, direction, sides.pop(), layers[0], f"{positions[0]:.3f}", "", ""])
            continue
        steps = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
        pitch = number(steps.pop()) if len(steps) == 1 else "varies"
        by_index = [position for _, _, position in places]
        if all(a < b for a, b in zip(by_index, by_index[1:])):
            order = "index"
        elif [pin for _, pin in sorted(zip(by_index, names))] == sorted(names):
            order = "name text"
        else:
            order = "mixed"
        rows.append([label, direction, sides.pop(), "/".join(layers),
                     f"{positions[0]:.3f} to {positions[-1]:.3f}", pitch, order])
    extra = signal - listed
    if extra:
        fail(f"LEF pins not in the interface document: {', '.join(sorted(extra)[:8])}")
    for row in rows:
        if row[5] == "":
            row[5] = row[6] = "n/a"
    header = ["Port", "Dir", "Side", "Layer", "y (um)", "Pitch (um)", "Bit order"]
    return table(header, rows)


def power_table(width, height, pins):
    rows = []
    for rail in ["VDD", "VSS"]:
        if rail not in pins:
            fail(f"LEF has no pin {rail}")
        use, shapes = pins[rail]
        layers = {layer for layer, _ in shapes}
        widths = {round(rect[2] - rect[0], 3) for _, rect in shapes}
        spans = {(rect[1], rect[3]) for _, rect in shapes}
        if len(layers) != 1 or len(widths) != 1 or len(spans) != 1:
            fail(f"{rail}: straps differ in layer, width or extent")
        bottom, top = spans.pop()
        centres = [(rect[0] + rect[2]) / 2 for _, rect in shapes]
        rows.append([f"``{rail}``", use.lower(), layers.pop(), str(len(shapes)), number(widths.pop()),
                     f"{progression(centres)}", f"{number(bottom)} to {number(top)}"])
    header = ["Pin", "Use", "Layer", "Straps", "Width (um)", "x of centre (um)", "y (um)"]
    return table(header, rows)


def reserved_tracks(width, height, blocked, compliance):
    rects = sorted(blocked.get("M7", []))
    if not rects:
        fail("LEF has no M7 obstruction")
    if any(abs(rect[1]) > 1e-6 or abs(rect[3] - height) > 1e-6 for rect in rects):
        fail("an M7 obstruction does not run the full height")
    gaps = []
    edge = 0.0
    for x1, _, x2, _ in rects + [(width, 0, width, 0)]:
        if x1 - edge > 1e-6:
            gaps.append((edge, x1))
        edge = max(edge, x2)
    grid = need(r"M7 tracks (\d+), pitch [\d.]+ um; reserved x = ([\d.]+) \+ ([\d.]+)k um, (\d+) tracks",
                compliance, "compliance report")
    tracks, first, step, reserved = int(grid.group(1)), float(grid.group(2)), float(grid.group(3)), int(grid.group(4))
    need(r"reserved M7 tracks keep the table spacing to every shape and LEF obstruction", compliance,
         "compliance report")
    starts = [a for a, _ in gaps]
    openings = []
    for k in range(reserved):
        centre = first + step * k
        index = bisect.bisect_right(starts, centre + 1e-6) - 1
        if index < 0 or gaps[index][1] < centre - 1e-6:
            fail(f"reserved M7 track at x = {number(centre)} um is closed in the LEF")
        gap = gaps[index]
        # the openings at the die's edges are cut short
        if gap[0] > 1e-6 and gap[1] < width - 1e-6:
            if abs((gap[0] + gap[1]) / 2 - centre) > 1e-6:
                fail(f"the LEF's M7 opening at x = {number(gap[0])} to {number(gap[1])} um is not centred on its track")
            openings.append(round(gap[1] - gap[0], 3))
    rect_widths = sorted({round(x2 - x1, 3) for x1, _, x2, _ in rects[1:-1]})
    clearances = []
    for kind, label in [("signal", "signal wires"), ("power", "supply straps and vias"), ("lef", "LEF obstructions")]:
        found = re.search(rf"compliance:\s+{kind}\s+.*worst ([\d.-]+) um where ([\d.]+) um is asked", compliance)
        if found:
            clearances.append(f"{label} {number(float(found.group(1)))} um ({number(float(found.group(2)))} asked)")
    rows = [
        ["Track centres", f"x = {number(first)} + {number(step)}k um, k = 0 to {reserved - 1}"],
        ["Tracks", f"{reserved} of {tracks} M7 tracks"],
        ["Extent", f"y = 0 to {number(height)} um, the full height"],
        ["Opening in the LEF", f"{' and '.join(number(value) for value in sorted(set(openings)))} um over each track"],
        ["M7 obstructions", f"{len(rects)} rectangles, {' and '.join(number(value) for value in rect_widths)} um wide"],
        ["Least clearance of a wire on a track", ", ".join(clearances)],
    ]
    return table(["Item", "Value"], rows)


# Liberty

def braced(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    fail("unbalanced braces in Liberty file")


def interpolate(index, values, point):
    if point <= index[0]:
        return values[0]
    for (x1, y1), (x2, y2) in zip(zip(index, values), zip(index[1:], values[1:])):
        if point <= x2:
            return y1 + (y2 - y1) * (point - x1) / (x2 - x1)
    fail(f"transition {point} ps is beyond the table")


def clock_tree(path, clock):
    text = read(path)
    need(r'time_unit : "1ps"', text, path)
    pin = braced(text, need(rf'pin\("{clock}"\)', text, path).start())
    result = {}
    for kind in ["min", "max"]:
        group = need(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{{\s*values\(\"([^\"]+)\"\)",
                     pin, f"{path} pin {clock}")
        template = group.group(1)
        values = [float(value) for value in group.group(2).split(",")]
        block = need(rf"lu_table_template\({template}\)\s*\{{(.*?)\}}", text, path, re.S).group(1)
        need(r"variable_1 : input_net_transition;", block, f"{path} template {template}")
        index = [float(value) for value in need(r'index_1\("([^"]+)"\)', block, path).group(1).split(",")]
        if len(index) != len(values):
            fail(f"{path}: {clock} {kind} clock tree table does not match its template")
        result[kind] = interpolate(index, values, CLOCK_TRANSITION_PS)
    return result


def clock_table(folder):
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            tree = clock_tree(os.path.join(folder, f"{TOP}_{corner}.lib"), clock)
            rows.append([f"``{clock}``", corner, f"{tree['min']:.1f}", f"{tree['max']:.1f}",
                         f"{tree['max'] - tree['min']:.1f}"])
    header = ["Clock", "Corner", "Insertion min (ps)", "Insertion max (ps)", "Skew (ps)"]
    return table(header, rows)


# SDC

def sdc_mode(path):
    text = read(path)
    clocks = {name: float(period) for name, period in
              re.findall(r"create_clock -name (\w+) -period ([\d.]+)", text)}
    if sorted(clocks) != sorted(CLOCKS):
        fail(f"{path}: clocks {sorted(clocks)}, expected {CLOCKS}")
    delays = {}
    pattern = re.compile(r"^set_(input|output)_delay ([\d.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) "
                         r"-add_delay(?: -reference_pin \[get_pins \{([^}]*)\}\])? \[get_ports \{([^}]*)\}\]$", re.M)
    for direction, value, clock, kind, reference, port in pattern.findall(text):
        entry = delays.setdefault(port, {"dir": direction, "clock": clock, "ref": reference})
        if entry["clock"] != clock or entry["dir"] != direction:
            fail(f"{path}: {port} has delays on more than one clock")
        entry[kind] = float(value)
    count = len(re.findall(r"^set_(?:input|output)_delay", text, re.M))
    if count != 2 * len(delays) or any("min" not in entry or "max" not in entry for entry in delays.values()):
        fail(f"{path}: {count} port delays, not a min and max for each of {len(delays)} ports")
    cases = dict((port, value) for value, port in
                 re.findall(r"set_case_analysis (\d) \[get_ports \{(\w+)\}\]", text))
    drivers = set(re.findall(r"set_driving_cell -lib_cell (\w+)", text))
    loads = set(re.findall(r"set_load -pin_load ([\d.]+)", text))
    return {"clocks": clocks, "delays": delays, "cases": cases, "drivers": drivers, "loads": loads}


def delay_text(value):
    return f"{number(value / 1000)} ns" if value >= 1000 else f"{number(value)} ps"


def budget_table(folder, ports):
    modes = {mode: sdc_mode(os.path.join(folder, f"{TOP}.{mode}.sdc")) for mode in MODES}
    groups = []
    for name, direction, bits, title in ports:
        if name in CLOCKS:
            continue
        for bit in bits:
            port = name if bit is None else f"{name}[{bit}]"
            key = [direction]
            for mode in MODES:
                entry = modes[mode]["delays"].get(port)
                if entry:
                    key += [entry["clock"], delay_text(entry["min"]), delay_text(entry["max"])]
                elif port in modes[mode]["cases"]:
                    key += ["none", "none", f"case {modes[mode]['cases'][port]}"]
                else:
                    fail(f"{TOP}.{mode}.sdc: port {port} has neither a delay nor a case value")
            key = tuple(key)
            for group in groups:
                if group["key"] == key and group["title"] == title:
                    group["ports"].setdefault(name, []).append(bit)
                    break
            else:
                groups.append({"key": key, "title": title, "ports": {name: [bit]}})
    rows = []
    for group in groups:
        names = []
        for name, bits in group["ports"].items():
            whole = next(port for port in ports if port[0] == name)[2]
            suffix = "" if bits == [None] or sorted(bits) == whole else bit_range(sorted(bits))
            names.append(f"``{name}{suffix}``")
        direction, func_clock, func_min, func_max, shift_clock, shift_min, shift_max = group["key"]
        clock = func_clock if func_clock == shift_clock or shift_clock == "none" else f"{func_clock}, {shift_clock}"
        minimum = func_min if func_min == shift_min else f"{func_min}, {shift_min}"
        rows.append([", ".join(names), direction, f"``{clock}``" if clock != "none" else "none",
                     func_max, shift_max, minimum])
    header = ["Ports", "Dir", "Clock", "func max", "shift max", "min"]
    notes = []
    for mode in MODES:
        settings = modes[mode]
        if len(settings["drivers"]) != 1 or len(settings["loads"]) != 1:
            fail(f"{TOP}.{mode}.sdc: drivers {settings['drivers']}, loads {settings['loads']}, expected one of each")
        references = sorted({entry["ref"] for entry in settings["delays"].values()})
        notes.append((mode, settings, references))
    text = table(header, rows) + "\n"
    mode_rows = []
    for mode, settings, references in notes:
        periods = ", ".join(f"``{clock}`` {delay_text(settings['clocks'][clock])}" for clock in CLOCKS)
        cases = ", ".join(f"``{port}`` = {value}" for port, value in settings["cases"].items()) or "none"
        mode_rows.append([mode, periods, cases, settings["drivers"].copy().pop(),
                          f"{number(float(settings['loads'].copy().pop()))} fF"])
    text += table(["Mode", "Periods", "Case analysis", "Input driver", "Output load"], mode_rows)
    reference_list = sorted({reference for _, _, refs in notes for reference in refs})
    text += ("\nThe delays are taken at the clock pins of these registers (``-reference_pin``): "
             + ", ".join(f"``{reference}``" for reference in reference_list) + ".\n")
    return text


# Bumps

def bump_table(toml_path, script_path, width, height):
    with open(toml_path, "rb") as handle:
        settings = tomllib.load(handle)
    sources = settings.get("power", {}).get("sources")
    if not sources:
        fail(f"{toml_path}: no [power] sources")
    spec = importlib.util.spec_from_file_location("bump_sources", script_path)
    if not os.path.isfile(script_path):
        fail(f"{script_path}: missing")
    script = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(script)
    spacing = script.PAD_POINTS[1] - script.PAD_POINTS[0]
    rows = []
    notes = []
    grids = {}
    for rail in ["VDD", "VSS"]:
        points = sources.get(rail)
        if not points:
            fail(f"{toml_path}: no sources for {rail}")
        layers = {layer for layer, _, _ in points}
        columns = {}
        for _, x, y in points:
            columns.setdefault(x, []).append(y)
        feet = []
        for x, ys in columns.items():
            ys.sort()
            bump = [ys[0]]
            for y in ys[1:]:
                if abs(y - bump[-1] - spacing) < 1e-6:
                    bump.append(y)
                else:
                    feet.append((x, bump))
                    bump = [y]
            feet.append((x, bump))
        sizes = {len(bump) for _, bump in feet}
        if max(sizes) != len(script.PAD_POINTS):
            fail(f"{rail}: bumps of {sorted(sizes)} points, {script_path} gives {len(script.PAD_POINTS)}")
        # the feed stops at the top of the strap, so a pad that overhangs it gets fewer points
        short = [(x, bump) for x, bump in feet if len(bump) < len(script.PAD_POINTS)]
        if short:
            cut = sorted({(bump[0], len(bump)) for _, bump in short})
            notes.append(f"The {rail} bumps with the foot at "
                         + " and ".join(f"y = {number(y)} um" for y, _ in cut)
                         + f" overhang the top of the M9 strap, so only {', '.join(str(n) for _, n in cut)}"
                         f" of their points are fed ({len(short)} bumps).")
        rows_y = sorted({bump[0] for _, bump in feet})
        steps = {round(b - a, 3) for a, b in zip(rows_y, rows_y[1:])}
        if steps != {script.PITCH}:
            fail(f"{rail}: bump rows {sorted(steps)} um apart, {script_path} gives {script.PITCH}")
        columns_x = sorted(columns)
        steps = {round(b - a, 3) for a, b in zip(columns_x, columns_x[1:])}
        if steps != {script.PITCH}:
            fail(f"{rail}: bump columns {sorted(steps)} um apart, {script_path} gives {script.PITCH}")
        off = [(x, bump[0]) for x, bump in feet if x - script.PAD / 2 < 0 or x + script.PAD / 2 > width
               or bump[0] < 0 or bump[0] + script.PAD > height]
        if off:
            fail(f"{rail}: {len(off)} bump pads overhang the block, such as the one at {off[0]}")
        grids[rail] = (columns_x[0], rows_y[0])
        rows.append([rail, "/".join(sorted(layers)), progression(list(columns), "i"),
                     progression(rows_y, "j"), str(len(feet)), str(len(points))])
    text = table(["Rail", "Layer", "x (um)", "y of the pad foot (um)", "Bumps", "Points"], rows)
    pad = (len(script.PAD_POINTS) - 1) * spacing
    text += (f"\nEach bump is taken as {len(script.PAD_POINTS)} source points {number(spacing)} um apart "
             f"along its strap, {number(pad)} um of strap under the pad. "
             f"Both rails are on a {number(script.PITCH)} um pitch, the VSS grid "
             f"{number(grids['VSS'][1] - grids['VDD'][1])} um north and {number(grids['VSS'][0] - grids['VDD'][0])} um"
             f" east of the VDD grid, and every {number(script.PAD)} um pad lies on the block. "
             + " ".join(notes)).rstrip() + "\n"
    return text


# Netlists

def parse_netlist(path, module):
    text = read(path)
    body = need(rf"^module {module} \((.*?)^endmodule", text, path, re.M | re.S).group(1)
    directions = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                  body, re.M):
        for name in names.split(","):
            directions[name.strip()] = (direction, int(high) if high else None, int(low) if low else None)
    cells = {}
    instance = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);\s*$", re.M | re.S)
    for match in instance.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire") or cell.startswith(("FILLER", "TAPCELL")):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            net = net.strip()
            if net.startswith("{"):
                pins[pin] = [part.strip().lstrip("\\").strip() for part in net.strip("{}").split(",")]
            else:
                pins[pin] = net.lstrip("\\").strip()
        cells[name.lstrip("\\")] = (cell, pins)
    if not cells:
        fail(f"{path}: no cells read")
    return directions, cells


class Netlist:
    def __init__(self, path, module, submodules=None):
        self.path = path
        self.directions, self.cells = parse_netlist(path, module)
        self.submodules = submodules or {}
        self.loads = {}
        self.driver = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                nets = net if isinstance(net, list) else [net]
                width = len(nets)
                for position, bit_net in enumerate(nets):
                    bit = width - 1 - position if width > 1 else None
                    if self.is_output(cell, pin):
                        self.driver[bit_net] = (name, pin, bit)
                    else:
                        self.loads.setdefault(bit_net, []).append((name, pin, bit))

    def is_output(self, cell, pin):
        if cell in self.submodules:
            return self.submodules[cell].directions[pin][0] == "output"
        return pin in OUTPUT_PINS

    def scan_targets(self, net, end):
        """Follow buffers and inverters from a net to the next scan input or the chain's output port."""
        targets = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end:
                targets.append(("port", current, None, inversions))
            for name, pin, bit in self.loads.get(current, []):
                cell = self.cells[name][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    targets.append(("flop", name, None, inversions))
                elif cell in self.submodules and pin == "scan_in":
                    targets.append(("block", name, bit, inversions))
                elif re.match(r"(BUF|HB|INV|CKINV)", cell) and pin == "A":
                    step = 1 if cell.startswith(("INV", "CKINV")) else 0
                    pending.append((self.cells[name][1]["Y"], inversions + step))
        return targets

    def clock_of(self, net, cache):
        path = []
        while net not in cache:
            path.append(net)
            if net in self.directions:
                cache[net] = net
                break
            if net not in self.driver:
                fail(f"{self.path}: clock net {net} has no driver")
            name, pin, bit = self.driver[net]
            cell, pins = self.cells[name]
            if re.match(r"(BUF|INV|CKINV)", cell):
                net = pins["A"]
            elif cell.startswith("ICG") and pin == "GCLK":
                net = pins["CLK"]
            else:
                fail(f"{self.path}: clock net {net} is driven by {cell} {name}")
            if len(path) > 200:
                fail(f"{self.path}: clock trace from {path[0]} does not end")
        for visited in path:
            cache[visited] = cache[net]
        return cache[net]

    def trace(self, start, end, blocks=None):
        segments = []
        flops = 0
        inversions = 0
        clocks = set()
        cache = {}
        net = start
        visited = set()
        while True:
            targets = self.scan_targets(net, end)
            if len(targets) != 1:
                fail(f"{self.path}: scan chain from {start} reaches {len(targets)} scan inputs after net {net}")
            kind, name, bit, step = targets[0]
            inversions += step
            if kind == "port":
                break
            if name in visited:
                fail(f"{self.path}: scan chain from {start} loops at {name}")
            visited.add(name)
            cell, pins = self.cells[name]
            if kind == "flop":
                flops += 1
                inversions += 1
                clocks.add(self.clock_of(pins["CLK"], cache))
                if not segments or segments[-1][0] != "top":
                    segments.append(["top", None, 0])
                segments[-1][2] += 1
                net = pins["QN"]
            else:
                chain = blocks[(cell, bit)]
                clock_net = pins[chain["clock"]]
                clocks.add(self.clock_of(clock_net, cache))
                flops += chain["flops"]
                inversions += chain["inversions"]
                segments.append([name, bit, chain["flops"]])
                outputs = pins["scan_out"]
                net = outputs[len(outputs) - 1 - bit]
        return {"flops": flops, "inversions": inversions % 2, "clocks": clocks, "segments": segments,
                "members": visited}


# Scan chains as the notes describe them

def section(path, title):
    text = read(path)
    match = need(rf"^{re.escape(title)}\n-+\n(.*?)(?=^\S[^\n]*\n-+\n|\Z)", text, f"{path}, section {title}",
                 re.M | re.S)
    return " ".join(match.group(1).split())


def count_word(word, where):
    value = NUMBER_WORDS.get(word.lower()) if not word.isdigit() else int(word)
    if value is None:
        fail(f"{where}: cannot read {word!r} as a number of chains")
    return value


def scan_rules(integration, interface, ports):
    where = f"{integration}, Scan"
    text = section(integration, "Scan")
    chains = count_word(need(r"There are (\w+) chains, each on one clock\.", text, where).group(1), where)
    shared = need(r"Chain \*k\*, for \*k\* = 0 to (\d+), runs from ``scan_in\[k\]`` through chain \*k\* mod (\d+) "
                  r"of shard \*k\*/(\d+) \(rounded down\), then through its share of the top's ``(\w+)`` flops, "
                  r"to ``scan_out\[k\]``\.", text, where)
    own = need(r"Chain (\d+) holds the top's ``(\w+)`` flops\.", text, where)
    rules = {"chains": chains, "shared_last": int(shared.group(1)), "shard_chains": int(shared.group(2)),
             "per_shard": int(shared.group(3)), "shared_clock": shared.group(4),
             "top_chain": int(own.group(1)), "top_clock": own.group(2),
             "odd_inverts": "a chain with an odd number of flops inverts as a whole" in text}

    where = f"{interface}, Scan"
    text = section(interface, "Scan")
    summary = need(r"(\w+) chains\. Chains 0 to (\d+) pass first through one chain of a shard and then through "
                   r"top flops of ``(\w+)``\. Chain (\d+) holds the top's ``(\w+)`` flops", text, where)
    told = [("chains", count_word(summary.group(1), where), chains),
            ("last chain through a shard", int(summary.group(2)), rules["shared_last"]),
            ("clock of those chains", summary.group(3), rules["shared_clock"]),
            ("chain of the top alone", int(summary.group(4)), rules["top_chain"]),
            ("clock of that chain", summary.group(5), rules["top_clock"])]
    for item, first, second in told:
        if first != second:
            fail(f"the Scan sections disagree on the {item}: {first} in {interface}, {second} in {integration}")
    for name in ("scan_in", "scan_out"):
        bits = next((bits for port, _, bits, _ in ports if port == name), None)
        if bits is None or len(bits) != chains:
            fail(f"{interface}: {name} has {0 if bits is None else len(bits)} bits for {chains} chains")
    if sorted(list(range(rules["shared_last"] + 1)) + [rules["top_chain"]]) != list(range(chains)):
        fail(f"{integration}, Scan: chains 0 to {rules['shared_last']} and chain {rules['top_chain']} "
             f"are not the {chains} chains")
    return rules


def scan_table(handoff, rules):
    shard = Netlist(os.path.join(handoff, SHARD, f"{SHARD}.v"), SHARD)
    width = shard.directions["scan_in"][1] + 1
    if width != rules["shard_chains"]:
        fail(f"{SHARD}.v has {width} chains, the notes give the shard {rules['shard_chains']}")
    blocks = {}
    stitched = {SHARD: set(), TOP: set()}
    for chain in range(width):
        result = shard.trace(f"scan_in[{chain}]", f"scan_out[{chain}]")
        stitched[SHARD] |= result["members"]
        if len(result["clocks"]) != 1:
            fail(f"{SHARD} chain {chain}: clocks {sorted(result['clocks'])}")
        blocks[(SHARD, chain)] = {"flops": result["flops"], "inversions": result["inversions"],
                                  "clock": result["clocks"].pop()}

    top = Netlist(os.path.join(handoff, TOP, f"{TOP}.v"), TOP, {SHARD: shard})
    chains = top.directions["scan_in"][1] + 1
    if chains != rules["chains"]:
        fail(f"{TOP}.v has {chains} chains, the notes {rules['chains']}")
    rows = []
    total = 0
    for chain in range(chains):
        result = top.trace(f"scan_in[{chain}]", f"scan_out[{chain}]", blocks)
        stitched[TOP] |= result["members"]
        if len(result["clocks"]) != 1:
            fail(f"{TOP} chain {chain}: flops on {sorted(result['clocks'])}")
        clock = result["clocks"].pop()
        segments = result["segments"]
        path = ", then ".join(f"``{name}`` chain {bit}" if name != "top" else "top" for name, bit, _ in segments)

        # against the notes
        if chain == rules["top_chain"]:
            shape, expected_clock = [("top", None)], rules["top_clock"]
        else:
            shape = [(f"u_shard{chain // rules['per_shard']}", chain % rules["shard_chains"]), ("top", None)]
            expected_clock = rules["shared_clock"]
        if [(name, bit) for name, bit, _ in segments] != shape:
            told = ", then ".join(f"{name} chain {bit}" if name != "top" else "top" for name, bit in shape)
            fail(f"{TOP} chain {chain} runs through {path.replace('``', '') or 'no flops'} in the netlist, "
                 f"the notes give {told}")
        if clock != expected_clock:
            fail(f"{TOP} chain {chain} is on {clock} in the netlist, on {expected_clock} in the notes")
        if rules["odd_inverts"] and result["inversions"] != result["flops"] % 2:
            fail(f"{TOP} chain {chain}: {result['flops']} flops, yet it "
                 f"{'inverts' if result['inversions'] else 'does not invert'}")

        own = sum(count for name, _, count in segments if name == "top")
        shard_flops = result["flops"] - own
        total += result["flops"]
        rows.append([str(chain), f"``{clock}``", path, f"{shard_flops:,}" if shard_flops else "none",
                     f"{own:,}", f"{result['flops']:,}", "yes" if result["inversions"] else "no"])
    header = ["Chain", "Clock", "Path from ``scan_in``", "Shard flops", "Top flops", "Length", "Inverts"]
    text = table(header, rows)

    scan_flops = sum(1 for cell, _ in top.cells.values() if SCAN_FLOP.match(cell))
    shard_scan = sum(1 for cell, _ in shard.cells.values() if SCAN_FLOP.match(cell))
    instances = sum(1 for cell, _ in top.cells.values() if cell == SHARD)
    loose = sorted(name for level, netlist in ((SHARD, shard), (TOP, top))
                   for name, (cell, _) in netlist.cells.items()
                   if SCAN_FLOP.match(cell) and name not in stitched[level])
    if loose or total != scan_flops + instances * shard_scan:
        fail(f"the chains hold {total:,} flops of the netlists' {scan_flops + instances * shard_scan:,} scan flops, "
             f"{len(loose)} on no chain, such as {', '.join(loose[:3])}")
    text += (f"\nThe chains hold {total:,} flops. The netlists have {scan_flops:,} scan flops at the top "
             f"and {shard_scan:,} in each of the {instances} shards.\n")
    return text


# Figures of the release's own run: flat clock spread, IR drop, M7 coupling bound

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule]) + "\n"


def spread_table(checks):
    rows = []
    for corner in CORNERS:
        path = os.path.join(checks, "timing", f"func_{corner}.log")
        text = read(path)
        need(rf"^flat_timing: PASS \(func {corner}\)$", text, path, re.M)
        skew = float(need(r"core_clk skew ([0-9.]+) ps", text, path).group(1))
        inside = max(float(value) for value in re.findall(r"inside u_shard\d ([0-9.]+) ps", text))
        shards = need(r"all shards ([0-9.]+) ps, centre [0-9.]+ ps; top centre [0-9.]+ ps, (-?[0-9.]+) ps", text, path)
        top = float(need(r"top registers and SRAMs ([0-9.]+) ps", text, path).group(1))
        inputs = need(r"shard inputs use up to ([0-9.]+) ps .* \(budget ([0-9.]+) ps\)", text, path)
        outputs = need(r"shard outputs use up to ([0-9.]+) ps .* \(budget ([0-9.]+) ps\)", text, path)
        rows.append([corner, f"{skew:.1f}", f"{inside:.1f}", f"{float(shards.group(1)):.1f}", f"{top:.1f}",
                     f"{abs(float(shards.group(2))):.1f}", f"{float(inputs.group(1)):.1f} of {float(inputs.group(2)):.0f}",
                     f"{float(outputs.group(1)):.1f} of {float(outputs.group(2)):.0f}"])
    return ("All in ps, late arrivals with the 5% derate; the shard port columns give the time the top\n"
            "takes outside a shard pin against the shard's budget.\n\n"
            + rst_table(["Corner", "Spread", "In a shard", "All shards", "Top", "Centres apart",
                         "Shard inputs", "Shard outputs"], rows))


def ir_table(reports):
    rows = []
    power = {}
    for level, name in ((TOP, "Top"), (SHARD, "Shard")):
        path = os.path.join(reports, level, "report.json")
        report = json.loads(read(path))
        if report.get("checks", {}).get("ir", {}).get("status") != "pass":
            fail(f"{path}: the IR check did not pass")
        power[level] = report["figures"].get("power_mw")
        if power[level] is None:
            fail(f"{path}: no power figure")
        items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
        for rail in ("VDD", "VSS"):
            text = items.get(f"drop/{rail}")
            if text is None:
                fail(f"{path}: no drop/{rail} item")
            match = need(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)", text, path)
            drop, limit, volts, where, x, y = match.groups()
            rows.append([name, rail, f"{float(limit):g}%", f"{float(drop):.3f}% ({volts} mV)",
                         f"``{where}`` ({float(x):.1f}, {float(y):.1f} um)"])
    row_ends = row_end_drops(reports, SHARD)
    return (f"Static drop at the workload's power: {power[SHARD]:.1f} mW for each shard and "
            f"{power[TOP]:.1f} mW for the block.\n\n"
            + rst_table(["Level", "Rail", "Limit", "Static drop", "Worst point"], rows)
            + "\nWorst drop in the shard within one strap pitch of a row end beside a macro:\n\n"
            + rst_table(["Rail", "Static drop", "Cell"], row_ends))


def row_end_drops(reports, level, pitch=2.16, volts=0.7):
    """Worst drop per rail among the cells near the row ends that meet a macro's halo.

    Rows end only at the core's edges and at the halos, so every other row end is beside a
    macro."""
    layout = os.path.join(reports, level, "layout", "final.def")
    text = read(layout)
    scale = float(need(r"^UNITS DISTANCE MICRONS (\d+) ;", text, layout, re.M).group(1))
    ends = {}
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        ends.setdefault(y, []).append((x / scale, (x + count * step) / scale))
    if not ends:
        fail(f"{layout}: no rows")
    west = min(start for spans in ends.values() for start, _ in spans)
    east = max(end for spans in ends.values() for _, end in spans)
    rows = []
    for rail in ("VDD", "VSS"):
        path = os.path.join(reports, level, "ir", f"{rail}.voltage.csv")
        worst = None
        with open(path) as source:
            for record in csv.DictReader(source):
                if "u_macro" in record["Instance"]:
                    continue
                x = float(record["X location"])
                y = round(float(record["Y location"]) * scale)
                voltage = float(record["Voltage"])
                drop = volts - voltage if rail == "VDD" else voltage
                for start, end in ends.get(y, ()):
                    near = (start > west + 1e-6 and 0 <= x - start <= pitch) or \
                           (end < east - 1e-6 and 0 <= end - x <= pitch)
                    if near and (worst is None or drop > worst[0]):
                        worst = (drop, record["Instance"], x, y / scale)
        if worst is None:
            fail(f"{path}: no cell at a row end beside a macro")
        drop, name, x, y = worst
        rows.append([rail, f"{100 * drop / volts:.3f}% ({1000 * drop:.2f} mV)", f"``{name}`` ({x:.1f}, {y:.1f} um)"])
    return rows


def level_log(checks, level, corner):
    path = os.path.join(checks, "coupling", f"{level}_{corner}.log")
    text = read(path)
    need(rf"^coupling: (PASS|FAIL) \({level} {corner}\)$", text, path, re.M)
    return path, text


def bound_slack(text, path, prefix, side):
    """A level's figure under a bound, with MISS where signoff/pending lists it."""
    value = float(need(rf"^{prefix}: {side} (-?[0-9.]+) ps", text, path, re.M).group(1))
    return f"{value:+.1f}" + (" (listed miss)" if re.search(rf"^{prefix}: MISS {side} ", text, re.M) else "")


def flat_slack(checks, folder, mode, corner, side):
    path = os.path.join(checks, "coupling", folder, "timing", f"{mode}_{corner}.log")
    text = read(path)
    result = need(rf"^flat_timing: (PASS|FAIL) \({mode} {corner}\)$", text, path, re.M).group(1)
    value = float(need(rf"^flat_timing: {side}\s+WNS (-?[0-9.]+) ps", text, path, re.M).group(1))
    miss = re.search(rf"^flat_timing: MISS {side} WNS", text, re.M)
    return f"{value:+.1f}" + (" (listed miss)" if miss else "" if result == "PASS" else " (FAIL)")


def coupling_table(checks):
    rows = []
    for level, name in ((TOP, "Top"), (SHARD, "Shard")):
        for corner in CORNERS:
            path, text = level_log(checks, level, corner)
            wires = need(r"^bounds: (\d+) M7 wires", text, path, re.M).group(1)
            cells = [name, corner, wires]
            for figure in ("setup", "hold"):
                match = need(rf"coupling: {figure}\s+(-?[0-9.]+) ps as built,\s+(-?[0-9.]+) ps with the wires", text, path)
                cells.append(f"{float(match.group(1)):+.1f} to {float(match.group(2)):+.1f}")
            if corner == "SS":
                cells.append("setup " + bound_slack(text, path, "switching", "setup"))
            else:
                cells.append("hold " + bound_slack(text, path, "quiet", "hold"))
            rows.append(cells)
    flat = []
    for mode in MODES:
        flat.append(f"setup {flat_slack(checks, 'switching', mode, 'SS', 'setup')} ps and hold "
                    f"{flat_slack(checks, 'quiet', mode, 'FF', 'hold')} ps in {mode} mode")
    return ("Worst slack in ps as built and with a grounded minimum-width M7 wire on every reserved\n"
            "track (top) or every M7 track over the die (shard), each level timed alone. The last\n"
            "column gives setup at SS with the coupling to those wires counted twice, as if they\n"
            "switched against the block's nets, and hold at FF with it counted as zero, as if they\n"
            "switched with them.\n\n"
            + rst_table(["Level", "Corner", "Wires", "Setup", "Hold", "Switching wires"], rows)
            + f"\nFlat timing with switching wires over both levels: {flat[0]}, {flat[1]}.\n")


def crosstalk_table(checks):
    rows = []
    for level, name in ((TOP, "Top"), (SHARD, "Shard")):
        for corner, side in (("SS", "setup"), ("FF", "hold")):
            path, text = level_log(checks, level, corner)
            match = need(rf"^crosstalk: {side} (-?[0-9.]+) ps with switching windows, (-?[0-9.]+) ps with every "
                         rf"coupling switching, (-?[0-9.]+) ps as built", text, path, re.M)
            kept = need(r"^bounds: windows keep ([0-9.]+) pF of coupling in the bound and take ([0-9.]+) pF out",
                        text, path, re.M)
            built, infinite, windowed = (float(match.group(3)), float(match.group(2)), float(match.group(1)))
            miss = " (listed miss)" if re.search(rf"^crosstalk: MISS {side} ", text, re.M) else ""
            rows.append([name, f"{side} at {corner}", f"{built:+.1f}", f"{infinite:+.1f}", f"{windowed:+.1f}{miss}",
                         f"{float(kept.group(2)) * 1000:.0f} of {(float(kept.group(1)) + float(kept.group(2))) * 1000:.0f}"])
    for corner, side in (("SS", "setup"), ("FF", "hold")):
        rows.append(["Flat", f"{side} at {corner}", "", "", flat_slack(checks, "crosstalk", "func", corner, side), ""])
        rows.append(["Flat, shift", f"{side} at {corner}", "", flat_slack(checks, "crosstalk", "shift", corner, side),
                     "", ""])
    nets = []
    for level, name in ((TOP, "Top"), (SHARD, "Shard")):
        path = os.path.join(checks, "coupling", f"{level}_SS.nets")
        ranked = []
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) != 5:
                    fail(f"{path}: line not understood: {line.strip()}")
                net, total, coupling, wires, kept = words[0], *map(float, words[1:])
                if total >= 20.0:
                    ranked.append((coupling / total, net, total, coupling, wires))
        if not ranked:
            fail(f"{path}: no net of 20 fF or more")
        for share, net, total, coupling, wires in sorted(ranked, reverse=True)[:5]:
            nets.append([name, f"``{net}``", f"{total:.1f}", f"{coupling:.1f}", f"{wires:.1f}", f"{100 * share:.0f}%"])
    return ("Worst slack in ps of each level alone and of the flat timing: as built, under the bound with every\n"
            "coupling switching (late paths count each coupling twice, early paths not at all), and with\n"
            "the couplings that switching windows take out of the bound counted once. The last column\n"
            "gives the coupling in fF that the windows take out, of the level's whole coupling. The flat\n"
            "figures in shift mode count every coupling.\n\n"
            + rst_table(["Level", "Check", "As built", "Every coupling", "With windows", "Taken out"], rows)
            + "\nNets of 20 fF of wire or more with the largest share of coupling in their capacitance, in fF:\n\n"
            + rst_table(["Level", "Net", "Wire", "Coupling", "To chip wires", "Share"], nets))


def glitch_table(checks):
    rows = []
    for level, name in ((TOP, "Top"), (SHARD, "Shard")):
        for corner in CORNERS:
            path = os.path.join(checks, "glitch", f"{level}_{corner}.rpt")
            text = read(path)
            found = re.findall(rf"^glitch: {level} {corner} (\S+) worst ([0-9.]+) at (\S+) \(limit ([0-9.]+)\)", text, re.M)
            if not found:
                fail(f"{path}: no figures")
            for group, worst, net, limit in found:
                rows.append([name, corner, group, worst, f"``{net}``", limit])
    return ("Peak noise as a fraction of VDD on the worst net of each group, every aggressor switching at\n"
            "once (Line log index: floorplan, Glitch screen).\n\n"
            + rst_table(["Level", "Corner", "Nets", "Peak", "Net", "Limit"], rows))


def correlation_table(checks):
    figures = {}
    order = []
    row = re.compile(r"^view_correlation: (\S+)\s+(.+?)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([-+][0-9.]+)\s+([-+][0-9.]+)$", re.M)
    for corner in CORNERS:
        path = os.path.join(checks, "correlation", f"{corner}.rpt")
        text = read(path)
        need(rf"^view_correlation: PASS \({corner}\)$", text, path, re.M)
        rows = row.findall(text)
        if not rows:
            fail(f"{path}: no figures")
        for group, quantity, view, flat, _, apart in rows:
            key = (group, quantity)
            if key not in figures:
                figures[key] = {}
                order.append(key)
            figures[key][corner] = (float(view), float(flat), float(apart))
    rows = []
    for group, quantity in order:
        found = figures[(group, quantity)]
        if set(found) != set(CORNERS):
            fail(f"{group} {quantity}: not in the reports of every corner")
        cells = [f"``{group}``", quantity]
        for corner in CORNERS:
            cells += [f"{found[corner][0]:.1f}", f"{found[corner][1]:.1f}"]
        cells.append(f"{max((found[corner][2] for corner in CORNERS), key=abs):+.1f}")
        rows.append(cells)
    header = ["Group", "Figure"] + [f"{corner} {side}" for corner in CORNERS for side in ("view", "flat")] + ["Apart"]
    return ("All in ps, worst pin of each group on each side, under the top's derates; Apart is the\n"
            "largest difference of one pin (one shard for the mean) at either corner, flat less view.\n\n"
            + rst_table(header, rows))


def main():
    views = {
        "pins": [f"{TOP}.lef"],
        "clocks": [f"{TOP}_{corner}.lib" for corner in CORNERS],
        "budgets": [f"{TOP}.{mode}.sdc" for mode in MODES],
        "supply_pins": [f"{TOP}.lef"],
        "bumps": [f"{TOP}.lef"],
        "reserved_tracks": [f"{TOP}.lef", f"{TOP}.compliance.rpt"],
        "scan_chains": [f"{TOP}.v"],
        "spread": [],
        "ir": [],
        "coupling": [],
        "crosstalk": [],
        "glitch": [],
        "correlation": [],
    }
    run_tables = {"spread", "ir", "coupling", "crosstalk", "glitch", "correlation"}
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff", help="hand-off folder (default build/handoff)")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--integration", default="doc/integration.rst")
    parser.add_argument("--signoff", default="signoff/lli_top.toml")
    parser.add_argument("--bumps", default="scripts/bump_sources.py")
    parser.add_argument("--checks", default="build/checks/final", help="own checks of the release's run")
    parser.add_argument("--reports", default="build/signoff", help="sign-off reports of the release's run")
    parser.add_argument("--output", default="doc/generated", help="folder for the include files")
    parser.add_argument("--tables", nargs="+", choices=list(views), default=list(views),
                        help="write only these tables (default all)")
    options = parser.parse_args()

    handoff = options.handoff
    top_views = os.path.join(handoff, TOP)
    shard_views = os.path.join(handoff, SHARD)
    try:
        digest = check_sums(top_views, sorted({view for name in options.tables for view in views[name]}))
        if "scan_chains" in options.tables:
            check_sums(shard_views, [f"{SHARD}.v"])
        ports = interface_ports(options.interface)
        if any(f"{TOP}.lef" in views[name] for name in options.tables):
            width, height, pins, blocked = lef_macro(os.path.join(top_views, f"{TOP}.lef"), TOP)
        builders = {
            "pins": lambda: f"Block {number(width)} x {number(height)} um, origin at the south-west corner.\n\n"
                            + pin_table(ports, width, height, pins),
            "clocks": lambda: f"Rising edge, {number(CLOCK_TRANSITION_PS)} ps transition at the clock pin.\n\n"
                              + clock_table(top_views),
            "budgets": lambda: budget_table(top_views, ports),
            "supply_pins": lambda: power_table(width, height, pins),
            "bumps": lambda: bump_table(options.signoff, options.bumps, width, height),
            "reserved_tracks": lambda: reserved_tracks(width, height, blocked,
                                                       read(os.path.join(top_views, f"{TOP}.compliance.rpt"))),
            "scan_chains": lambda: scan_table(handoff, scan_rules(options.integration, options.interface, ports)),
            "spread": lambda: spread_table(options.checks),
            "ir": lambda: ir_table(options.reports),
            "coupling": lambda: coupling_table(options.checks),
            "crosstalk": lambda: crosstalk_table(options.checks),
            "glitch": lambda: glitch_table(options.checks),
            "correlation": lambda: correlation_table(options.checks),
        }
        tables = {name: builders[name]() for name in options.tables}
    except (ReadError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        sys.exit(f"integration_tables: {error}")

    os.makedirs(options.output, exist_ok=True)
    for name, body in tables.items():
        with open(os.path.join(options.output, f"{name}.rst"), "w") as handle:
            if name in run_tables:
                source = options.reports if name == "ir" else options.checks
                handle.write(f".. Generated by scripts/integration_tables.py from the run's reports in {source}"
                             f" (hand-off SHA256SUMS of {TOP} {digest[:16]}). Do not edit.\n\n{body}")
            else:
                handle.write(f".. Generated by scripts/integration_tables.py from the hand-off views in {handoff}"
                             f" (SHA256SUMS of {TOP} {digest[:16]}). Do not edit.\n\n{body}")
        print(f"integration_tables: wrote {os.path.join(options.output, name + '.rst')}")


if __name__ == "__main__":
    main()
