"""Drawn width of the top's clock trunk in a routed DEF, against its rule and the kit's width table."""

import argparse
import re
import sys


class CheckError(Exception):
    pass


def lef_statements(path):
    """Yields the lines of a LEF file with comments removed, each stripped."""
    with open(path) as source:
        for line in source:
            line = line.split("#", 1)[0].strip()
            if line:
                yield line


def read_technology(path):
    """Layer widths, width tables and spacing tables, and the routing layers of each via."""
    layers = {}
    vias = {}
    layer = None
    via = None
    in_spacing_table = False
    property_text = None
    for line in lef_statements(path):
        words = line.replace(";", " ; ").split()
        if words[0] == "PROPERTY" and property_text is None:
            property_text = line
        elif property_text is not None:
            property_text += " " + line
        if property_text is not None:
            quotes = property_text.count('"')
            if (quotes and quotes % 2 == 0) or (not quotes and property_text.endswith(";") and len(property_text.split()) > 3):
                if layer is not None:
                    parse_property(layers[layer], property_text)
                property_text = None
            continue
        if words[0] == "LAYER" and layer is None and via is None and len(words) == 2:
            layer = words[1]
            layers[layer] = {"type": None, "width": None, "table": [], "spacing": []}
            continue
        if words[0] == "VIA" and layer is None and via is None:
            via = words[1]
            vias[via] = []
            continue
        if via is not None:
            if words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
            elif words[0] == "LAYER":
                vias[via].append(words[1])
            continue
        if layer is None:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
            in_spacing_table = False
            continue
        entry = layers[layer]
        if words[0] == "TYPE":
            entry["type"] = words[1]
        elif words[0] == "WIDTH" and not in_spacing_table:
            entry["width"] = float(words[1])
        elif words[0] == "SPACINGTABLE":
            in_spacing_table = True
        elif in_spacing_table and words[0] == "WIDTH":
            entry["spacing"].append((float(words[1]), float(words[-2] if words[-1] == ";" else words[-1])))
            if ";" in words:
                in_spacing_table = False
    return layers, vias


def parse_property(entry, text):
    if "LEF58_WIDTHTABLE" not in text:
        return
    match = re.search(r"WIDTHTABLE\s+([0-9.\s]+?)\s*;", text)
    if match:
        entry["table"] = [float(value) for value in match.group(1).split()]


def read_macros(paths):
    """Size and pin rectangles of every macro in the given LEF files."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        in_port = False
        layer = None
        for line in lef_statements(path):
            words = line.replace(";", " ; ").split()
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": (0.0, 0.0), "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[macro]["pins"][pin] = []
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                in_port = False
            elif pin is not None and words[0] == "PORT":
                in_port = True
            elif in_port and words[0] == "END":
                in_port = False
            elif in_port and words[0] == "LAYER":
                layer = words[1]
            elif in_port and words[0] == "RECT":
                values = [float(value) for value in words[1:5]]
                macros[macro]["pins"][pin].append((layer, values))
    return macros


def place(rect, origin, orient, size):
    """A macro rectangle in DEF units at a placement."""
    x0, y0, x1, y1 = rect
    width, height = size
    ox, oy = origin
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        if orient == "N":
            corners.append((px, py))
        elif orient == "S":
            corners.append((width - px, height - py))
        elif orient == "FN":
            corners.append((width - px, py))
        elif orient == "FS":
            corners.append((px, height - py))
        elif orient == "W":
            corners.append((height - py, px))
        elif orient == "E":
            corners.append((py, width - px))
        elif orient == "FW":
            corners.append((py, px))
        elif orient == "FE":
            corners.append((height - py, width - px))
        else:
            raise CheckError(f"orientation {orient} not known")
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return (ox + min(xs), oy + min(ys), ox + max(xs), oy + max(ys))


def def_tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def read_def(path, wanted):
    """Units, non-default rules, generated vias, the wanted nets and their instances."""
    units = None
    rules = {}
    vias = {}
    nets = {}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if not stripped:
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("NONDEFAULTRULES", "VIAS", "NETS"):
                    section = words[0]
                    statement = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS" and words[0] == "-" and statement:
                raise CheckError(f"net statement not closed before: {stripped[:60]}")
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            tokens = def_tokens(" ".join(statement))
            statement = []
            if section == "NONDEFAULTRULES":
                name = tokens[1]
                layers = {}
                index = 2
                while index < len(tokens):
                    if tokens[index] == "LAYER":
                        layer = tokens[index + 1]
                        layers[layer] = {}
                        index += 2
                        while index < len(tokens) and tokens[index] in ("WIDTH", "SPACING", "WIREEXT", "DIAGWIDTH"):
                            layers[layer][tokens[index]] = int(tokens[index + 1])
                            index += 2
                        continue
                    index += 1
                rules[name] = layers
            elif section == "VIAS":
                name = tokens[1]
                layers = []
                for index, token in enumerate(tokens):
                    if token == "+" and tokens[index + 1] == "LAYERS":
                        layers = tokens[index + 2:index + 5]
                    elif token == "+" and tokens[index + 1] == "RECT" and tokens[index + 2] not in layers:
                        layers.append(tokens[index + 2])
                vias[name] = layers
            elif section == "NETS" and tokens[1] in wanted:
                nets[tokens[1]] = tokens
    if units is None:
        raise CheckError("no UNITS line in the DEF")
    return units, rules, vias, nets


def read_components(path, names):
    found = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    section = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not section:
                continue
            match = pattern.match(line)
            if match and match.group(1) in names:
                found[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))
    return found


def net_segments(tokens, routing_layers, via_layers):
    """Connections and wire segments of a net statement: (layer, taper rule or None, start, end)."""
    connections = []
    segments = []
    patches = 0
    rule = None
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index = tokens.index(")", index) + 1
        else:
            raise CheckError(f"net {tokens[1]}: unexpected {tokens[index]} among the connections")
    routed = False
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            break
        if token == "+":
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routed = True
                index = read_path(tokens, index + 2, segments, routing_layers, via_layers, tokens[1])
                continue
            if keyword == "NONDEFAULTRULE":
                rule = tokens[index + 2]
                index += 3
                continue
            if keyword in ("USE", "SOURCE", "WEIGHT", "PATTERN", "SHIELDNET", "ESTCAP", "TAPERRULE"):
                index += 3
                continue
            raise CheckError(f"net {tokens[1]}: attribute {keyword} not known")
        if token == "NEW":
            index = read_path(tokens, index + 1, segments, routing_layers, via_layers, tokens[1])
            continue
        raise CheckError(f"net {tokens[1]}: unexpected {token}")
    patches = sum(1 for segment in segments if segment[0] == "patch")
    segments = [segment for segment in segments if segment[0] != "patch"]
    return connections, rule, routed, segments, patches


def read_path(tokens, index, segments, routing_layers, via_layers, net):
    layer = tokens[index]
    if layer not in routing_layers:
        raise CheckError(f"net {net}: path on {layer}, which is no routing layer")
    index += 1
    taper = None
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW", "+", ";"):
            return index
        if token == "TAPER":
            taper = "TAPER"
            index += 1
        elif token == "TAPERRULE":
            taper = tokens[index + 1]
            index += 2
        elif token in ("STYLE", "MASK"):
            index += 2
        elif token == "RECT":
            segments.append(("patch",))
            index = tokens.index(")", index) + 1
        elif token == "VIRTUAL":
            point = None
            index = tokens.index(")", index) + 1
        elif token == "(":
            x = tokens[index + 1]
            y = tokens[index + 2]
            x = point[0] if x == "*" else int(x)
            y = point[1] if y == "*" else int(y)
            index = tokens.index(")", index) + 1
            if point is not None and (x, y) != point:
                segments.append((layer, taper, point, (x, y)))
            point = (x, y)
        elif token in via_layers:
            others = [name for name in via_layers[token] if name in routing_layers and name != layer]
            if len(others) != 1:
                raise CheckError(f"net {net}: via {token} does not lead off {layer}")
            layer = others[0]
            index += 1
        else:
            raise CheckError(f"net {net}: unexpected {token} in a path on {layer}")
    raise CheckError(f"net {net}: path not closed")


def distance_to_rect(point, rect):
    x, y = point
    x0, y0, x1, y1 = rect
    dx = max(x0 - x, 0, x - x1)
    dy = max(y0 - y, 0, y - y1)
    return max(dx, dy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--rule", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--pin-reach", type=float, default=0.5)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    failures = []

    def say(line):
        print(line)
        lines.append(line)

    say(f"trunk_width: {arguments.def_file}, rule {arguments.rule} on {' '.join(arguments.layers)}")
    try:
        layers, lef_vias = read_technology(arguments.tech)
        routing_layers = {name for name, entry in layers.items() if entry["type"] == "ROUTING"}
        macros = read_macros(arguments.lef)
        units, rules, def_vias, nets = read_def(arguments.def_file, set(arguments.nets))
        via_layers = dict(lef_vias)
        via_layers.update(def_vias)

        # The rule against the kit
        rule = rules.get(arguments.rule)
        if rule is None:
            failures.append(f"the DEF has no rule {arguments.rule}")
            rule = {}
        for name in arguments.layers:
            entry = layers.get(name)
            if entry is None or entry["width"] is None:
                raise CheckError(f"layer {name} has no width in {arguments.tech}")
            if name not in rule or "WIDTH" not in rule[name]:
                failures.append(f"rule {arguments.rule} gives no width on {name}")
                continue
            width = rule[name]["WIDTH"] / units
            spacing = rule[name].get("SPACING", 0) / units
            table = entry["table"]
            needed = max([value for least, value in entry["spacing"] if width >= least] or [0.0])
            say(f"trunk_width: rule on {name}: width {width:.3f} um, spacing {spacing:.3f} um; "
                f"kit widths {' '.join(f'{value:g}' for value in table) or 'any'}, spacing beside it {needed:.3f} um")
            if not table:
                failures.append(f"no width table for {name} in {arguments.tech}")
            elif not any(abs(width - value) < 0.5 / units for value in table):
                failures.append(f"rule width {width:.3f} um on {name} is not in the kit's width table")
            if spacing + 0.5 / units < needed:
                failures.append(f"rule spacing {spacing:.3f} um on {name} is under the {needed:.3f} um the kit asks")

        # Pins of the trunk nets
        instances = set()
        for tokens in nets.values():
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                if tokens[index + 1] != "PIN":
                    instances.add(tokens[index + 1])
                index = tokens.index(")", index) + 1
        components = read_components(arguments.def_file, instances)

        for name in arguments.nets:
            if name not in nets:
                failures.append(f"net {name} is not in the DEF")
                continue
            connections, net_rule, routed, segments, patches = net_segments(nets[name], routing_layers, via_layers)
            pins = []
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                if instance not in components:
                    raise CheckError(f"net {name}: instance {instance} not placed in the DEF")
                master, origin, orient = components[instance]
                if master not in macros or pin not in macros[master]["pins"]:
                    raise CheckError(f"net {name}: no LEF pin {master}/{pin}")
                size = macros[master]["size"]
                for _, rect in macros[master]["pins"][pin]:
                    placed = place([value * units for value in rect], origin, orient, (size[0] * units, size[1] * units))
                    pins.append(placed)
            if net_rule != arguments.rule:
                failures.append(f"net {name} carries rule {net_rule or 'none'}, not {arguments.rule}")
            if not routed or not segments:
                failures.append(f"net {name} is not routed")
                continue

            by_width = {}
            run_faults = []
            for layer, taper, start, end in segments:
                if taper is None and net_rule in rules and layer in rules[net_rule] and "WIDTH" in rules[net_rule][layer]:
                    drawn = rules[net_rule][layer]["WIDTH"]
                elif taper not in (None, "TAPER"):
                    if taper not in rules or layer not in rules[taper]:
                        raise CheckError(f"net {name}: taper rule {taper} has no {layer}")
                    drawn = rules[taper][layer]["WIDTH"]
                else:
                    drawn = round(layers[layer]["width"] * units)
                length = abs(end[0] - start[0]) + abs(end[1] - start[1])
                key = (layer, drawn, taper is not None)
                by_width[key] = by_width.get(key, 0) + length
                if layer not in arguments.layers or arguments.rule not in rules or layer not in rules[arguments.rule]:
                    continue
                wanted = rules[arguments.rule][layer].get("WIDTH")
                if drawn == wanted:
                    continue
                reach = arguments.pin_reach * units
                near_pin = any(distance_to_rect(start, pin) <= reach and distance_to_rect(end, pin) <= reach for pin in pins)
                if not near_pin:
                    run_faults.append((layer, drawn, start, end, length))
            for (layer, drawn, tapered), length in sorted(by_width.items()):
                say(f"trunk_width:   {name} {layer} {drawn / units:.3f} um wide{' (taper)' if tapered else ''}: "
                    f"{length / units:.2f} um")
            if patches:
                say(f"trunk_width:   {name} {patches} metal patches, not counted")
            for layer, drawn, start, end, length in run_faults:
                say(f"trunk_width:   {name} {layer} {drawn / units:.3f} um along the run from "
                    f"({start[0] / units:.3f}, {start[1] / units:.3f}) to ({end[0] / units:.3f}, {end[1] / units:.3f})")
            if run_faults:
                total = sum(fault[4] for fault in run_faults) / units
                failures.append(f"net {name}: {len(run_faults)} segments ({total:.1f} um) off the rule's width away from its pins")
    except (CheckError, OSError, ValueError, IndexError) as error:
        failures.append(f"the check could not run: {error}")

    for failure in failures:
        say(f"trunk_width: FAIL {failure}")
    say("trunk_width: FAIL" if failures else "trunk_width: PASS")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
