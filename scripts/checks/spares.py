"""Spare cell groups of a routed level: each group complete but for the spares that metal-only changes
took, and every logic cell within reach of one."""

import argparse
import gzip
import os
import re
import sys
from collections import Counter

SPARE_NAME = re.compile(r"^spare_(\d+)_([A-Za-z0-9]+)_(\d+)$")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
LOGIC_CLASSES = {("CORE",)}
TIE_CLASSES = {("CORE", "TIEHIGH"), ("CORE", "TIELOW")}
FILL_CLASSES = {("CORE", "SPACER")}


class CheckError(Exception):
    pass


def read_macros(paths):
    """Class, size and pin directions of every LEF macro."""
    macros = {}
    for path in paths:
        try:
            source = open(path)
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        macro = None
        pin = None
        with source:
            for line in source:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] == "MACRO" and macro is None:
                    macro = {"class": (), "size": None, "pins": {}}
                    macros[words[1]] = macro
                    name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    if macro["size"] is None:
                        raise CheckError(f"{path}: macro {name} has no SIZE")
                    macro = None
                elif words[0] == "PIN" and pin is None:
                    pin = words[1]
                    macro["pins"][pin] = None
                elif pin is not None:
                    if words[0] == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif words[0] == "DIRECTION":
                        macro["pins"][pin] = words[1]
                    elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                        macro["pins"][pin] = words[1]
                elif words[0] == "CLASS":
                    macro["class"] = tuple(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
    if not macros:
        raise CheckError("no LEF macros read")
    return macros


def read_leakage(paths, cells):
    """Leakage of each cell in nW: cell_leakage_power where Liberty gives it, else the state
    with the listed inputs low where such a state is given, else the mean over all states.
    cells maps a cell to the inputs that are tied low, or to None."""
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as source:
                text = source.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        unit = re.search(r'leakage_power_unit\s*:\s*"?1?\s*([a-zA-Z]+)"?', text)
        scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}.get(unit.group(1) if unit else "", None)
        for cell, low_inputs in cells.items():
            if cell in leakage:
                continue
            start = text.find(f"cell ({cell})")
            if start < 0:
                continue
            if scale is None:
                raise CheckError(f"{path}: no leakage_power_unit")
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            total = re.search(r"cell_leakage_power\s*:\s*([0-9.eE+-]+)\s*;", body)
            states = [(float(value), when) for value, when in
                      re.findall(r'leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([0-9.eE+-]+)\s*;\s*when\s*:\s*"([^"]*)"', body)]
            if total:
                leakage[cell] = float(total.group(1)) * scale
                continue
            if not states:
                raise CheckError(f"{path}: no leakage for {cell}")
            chosen = None
            if low_inputs:
                for value, when in states:
                    terms = {term.strip() for term in when.replace("(", "").replace(")", "").split("*")}
                    if all(f"!{pin}" in terms for pin in low_inputs):
                        chosen = value
                        break
            if chosen is None:
                chosen = sum(value for value, _ in states) / len(states)
            leakage[cell] = chosen * scale
    missing = sorted(set(cells) - set(leakage))
    if missing:
        raise CheckError(f"no Liberty leakage for {' '.join(missing)}")
    return leakage


def read_def(path):
    """Units, placed components and the connections and use of every net."""
    try:
        source = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    units = None
    components = {}
    nets = {}
    declared = {}
    section = None
    statement = []
    net = None
    with source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement or net is not None:
                    raise CheckError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if section == "COMPONENTS":
                statement += words
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 4:
                    raise CheckError(f"{path}:{number}: unparsed component")
                name, master = statement[1], statement[2]
                placement = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                        placement = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                components[name] = (master, placement)
                statement = []
            else:
                if net is None:
                    if words[0] != "-":
                        raise CheckError(f"{path}:{number}: unparsed net")
                    net = {"name": words[1], "pins": [], "use": "SIGNAL", "header": True}
                    words = words[2:]
                ended = line.rstrip().endswith(";")
                if net["header"]:
                    index = 0
                    while index < len(words):
                        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                            net["pins"].append((words[index + 1], words[index + 2]))
                            index += 4
                        elif words[index] in ("+", ";"):
                            net["header"] = False
                            break
                        else:
                            raise CheckError(f"{path}:{number}: unparsed connection of net {net['name']}")
                use = re.search(r"\+ USE (\w+)", line)
                if use:
                    net["use"] = use.group(1)
                if ended:
                    nets[net["name"]] = net
                    net = None
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    for name, found in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if name not in declared:
            raise CheckError(f"{path}: no {name} section")
        if section == name:
            raise CheckError(f"{path}: {name} section not ended")
        if declared[name] != found:
            raise CheckError(f"{path}: {name} declares {declared[name]}, {found} read")
    return units, components, nets


def read_placed(path):
    """Groups of the placement stage's spare report: number to cell count."""
    try:
        with open(path) as report:
            text = report.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    placed = {}
    for match in re.finditer(r"^\s*spare_(\d+)\s+.*\bat \([-0-9., ]+\) um, (\d+) cells\s*$", text, re.M):
        placed[int(match.group(1))] = int(match.group(2))
    if not placed:
        raise CheckError(f"no spare group listed in {path}")
    return placed


def read_reach(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    match = re.search(r"^set spare_reach ([0-9.]+)\s*$", text, re.M)
    if not match:
        raise CheckError(f"{path} sets no spare_reach")
    return float(match.group(1))


def read_used(path, level, flow_dir):
    """Spares of this level that metal-only changes took, each with the change that took it."""
    try:
        source = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    used = {}
    with source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3:
                raise CheckError(f"{path}:{number}: unparsed line, level, instance and change expected")
            owner, name, change = words
            if not os.path.isdir(os.path.join(flow_dir, owner)):
                raise CheckError(f"{path}:{number}: no level {owner} in {flow_dir}")
            if not SPARE_NAME.match(name):
                raise CheckError(f"{path}:{number}: {name} is not a spare name (spare_G_KIND_N)")
            if owner != level:
                continue
            if name in used:
                raise CheckError(f"{path}:{number}: {name} listed twice")
            used[name] = change
    return used


def spare_faults(name, kind, macro, net_of, tie_nets, taken):
    """What keeps a spare from being free or, when a change took it, from being in use."""
    faults = []
    loose = []
    for pin, direction in macro["pins"].items():
        if direction != "INPUT":
            continue
        net = net_of.get((name, pin))
        if net is None:
            faults.append(f"{name}/{pin} open")
        elif net["name"] not in tie_nets:
            loose.append(pin)
    loaded = [pin for pin, direction in macro["pins"].items() if direction == "OUTPUT"
              and (name, pin) in net_of and len(net_of[(name, pin)]["pins"]) > 1]

    # Free
    if not taken:
        for pin in loose:
            if kind != "SDFH" or pin == "D":
                faults.append(f"{name}/{pin} not tied")
        if kind != "SDFH":
            faults.extend(f"{name}/{pin} connected" for pin in loaded)
        return faults

    # Taken by a change
    if kind != "SDFH":
        if not loose:
            faults.append(f"{name} listed as used but still spare (every input tied)")
        if not loaded:
            faults.append(f"{name} listed as used but still spare (output not connected)")
        return faults
    if "D" not in loose and (name, "D") in net_of:
        faults.append(f"{name} listed as used but still spare (D tied)")
    for pin in ("SI", "SE", "CLK"):
        if (name, pin) in net_of and pin not in loose:
            faults.append(f"{name}/{pin} tied")
    clock = net_of.get((name, "CLK"))
    if clock is not None and clock["use"] != "CLOCK":
        faults.append(f"{name}/CLK off the clock tree")
    if "QN" not in loaded:
        faults.append(f"{name} listed as used but QN not connected")
    return faults


def distances_to(cells, centres):
    """Each cell's distance to the nearest centre (x plus y), largest first."""
    distances = []
    for name, x, y in cells:
        distance, number = min((abs(x - gx) + abs(y - gy), number) for number, (gx, gy) in centres.items())
        distances.append((distance, name, x, y, number))
    distances.sort(reverse=True)
    return distances


def centre(placement, size, units):
    x, y, orient = placement
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--used", help="spares taken by metal-only changes; none when not given")
    parser.add_argument("--placed", required=True,
                        help="the placement stage's report of the groups it made, each of which must be here")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    failures = []
    after = ""

    def say(line=""):
        lines.append(line)

    try:
        reach = read_reach(arguments.settings)
        macros = read_macros(arguments.lef)
        used = {}
        if arguments.used is not None:
            flow_dir = os.path.dirname(os.path.dirname(os.path.abspath(arguments.settings)))
            used = read_used(arguments.used, arguments.level, flow_dir)
        units, components, nets = read_def(arguments.def_file)

        # Pins to nets, and the nets that a tie cell drives
        net_of = {}
        tie_nets = set()
        for net in nets.values():
            for instance, pin in net["pins"]:
                net_of[(instance, pin)] = net
                if instance in components and macros.get(components[instance][0], {}).get("class") in TIE_CLASSES:
                    tie_nets.add(net["name"])
        clock_cells = set()
        for net in nets.values():
            if net["use"] != "CLOCK":
                continue
            for instance, pin in net["pins"]:
                if instance in components and REPEATER.match(components[instance][0]):
                    clock_cells.add(instance)

        # Groups and their members
        groups = {}
        for name, (master, placement) in components.items():
            match = SPARE_NAME.match(name)
            if not match:
                continue
            if master not in macros:
                raise CheckError(f"spare {name}: no LEF macro {master}")
            if placement is None:
                raise CheckError(f"spare {name} is not placed")
            groups.setdefault(int(match.group(1)), []).append((name, match.group(2), master, placement))
        if not groups:
            raise CheckError(f"no spare groups in {arguments.def_file}")

        # Every group that the placement stage made must still be there, with its cells
        placed = read_placed(arguments.placed)
        for number, size in sorted(placed.items()):
            if number not in groups:
                failures.append(f"group spare_{number} placed by the flow ({size} cells) is missing")
            elif len(groups[number]) != size:
                failures.append(f"group spare_{number} has {len(groups[number])} of the {size} cells placed")
        for number in sorted(set(groups) - set(placed)):
            failures.append(f"group spare_{number} is not in the placement stage's list")

        # Content of a complete group: every kind at the largest count any group holds
        counts = {number: Counter(kind for _, kind, master, _ in members
                                  if macros[master]["class"] not in TIE_CLASSES)
                  for number, members in groups.items()}
        expected = Counter()
        for count in counts.values():
            expected |= count
        flops = expected.get("SDFH", 0)
        repeaters = {kind for kind in expected if REPEATER.match(kind)}
        functions = set(expected) - repeaters - {"SDFH"}
        if flops < 2 or not {"INV", "BUF"} <= repeaters or len(functions) < 4:
            failures.append(f"a group holds {flops} scan flops, {' '.join(sorted(repeaters)) or 'no repeaters'} "
                            f"and {len(functions)} logic functions, short of 2, INV and BUF, and 4")

        say(f"Spare groups of {arguments.level} in {arguments.def_file}")
        say(f"Complete group: {' '.join(f'{kind} x{count}' for kind, count in sorted(expected.items()))}, "
            f"with every input tied and no output connected (scan flops: D tied, CLK, SE, SI and QN connected)")
        say()
        say(f"{'Group':<10} {'x (um)':>9} {'y (um)':>9} {'Cells':>6}  {'Complete':<9} Members or faults")
        for name in sorted(set(used) - set(components)):
            failures.append(f"{name} listed as used but missing")
        complete = {}
        spare_area = 0.0
        spare_masters = Counter()
        free = {}
        taken = []
        for number in sorted(groups):
            members = groups[number]
            faults = []
            positions = []
            free[number] = Counter()
            for name, kind, master, placement in members:
                macro = macros[master]
                spare_area += macro["size"][0] * macro["size"][1]
                spare_masters[master] += 1
                position = centre(placement, macro["size"], units)
                positions.append(position)
                if macro["class"] in TIE_CLASSES:
                    if name in used:
                        failures.append(f"{name} listed as used but is a tie cell")
                    continue
                if name in used:
                    taken.append((name, kind, number, position))
                    failures.extend(spare_faults(name, kind, macro, net_of, tie_nets, True))
                else:
                    free[number][kind] += 1
                    faults.extend(spare_faults(name, kind, macro, net_of, tie_nets, False))
            if counts[number] != expected:
                short = expected - counts[number]
                faults.append("missing " + " ".join(f"{kind} x{count}" for kind, count in sorted(short.items())))
            x = sum(position[0] for position in positions) / len(positions)
            y = sum(position[1] for position in positions) / len(positions)
            if not faults:
                complete[number] = (x, y)
            summary = " ".join(f"{kind} x{count}" for kind, count in sorted(counts[number].items()))
            taken_here = [name for name, _, group, _ in taken if group == number]
            if taken_here:
                summary += ", used " + " ".join(name.split("_", 2)[2] for name in taken_here)
            say(f"spare_{number:<4} {x:9.2f} {y:9.2f} {len(members):6d}  {'yes' if not faults else 'no':<9} "
                f"{summary if not faults else '; '.join(faults[:4])}")
            if faults:
                failures.append(f"group spare_{number} is incomplete ({faults[0]})")
        if not complete:
            raise CheckError("no complete spare group")

        # Logic cells and their distance to the nearest complete group
        # Logic is every standard cell of class CORE: taps, fillers, decaps and ties have
        # classes of their own. Spares and the clock tree's buffers and inverters are left out.
        logic = []
        cell_area = 0.0
        cell_count = 0
        for name, (master, placement) in components.items():
            macro = macros.get(master)
            if macro is None or placement is None or not macro["class"] or macro["class"][0] != "CORE":
                continue
            if macro["class"] not in FILL_CLASSES and not SPARE_NAME.match(name):
                cell_area += macro["size"][0] * macro["size"][1]
                cell_count += 1
            if macro["class"] not in LOGIC_CLASSES or SPARE_NAME.match(name) or name in clock_cells:
                continue
            logic.append((name, *centre(placement, macro["size"], units)))
        if not logic:
            raise CheckError("no logic cells")
        distances = distances_to(logic, complete)
        largest = distances[0][0]

        # After the listed changes
        # A group still serves when it was complete as built and keeps one free spare of
        # every kind. The spares that changes took are logic from then on.
        holding = {number: complete[number] for number in complete
                   if all(free[number][kind] for kind in expected)}
        free_kinds = sum(free.values(), Counter())
        built_kinds = sum(counts.values(), Counter())
        if holding:
            distances_after = distances_to(logic + [(name, x, y) for name, _, _, (x, y) in taken], holding)
            largest_after = f"{distances_after[0][0]:.2f} um"
        else:
            distances_after = []
            largest_after = "none"
            failures.append("no group holds every kind after the listed changes")
        after = (f"{len(taken)} used, {sum(free_kinds.values())} of {sum(built_kinds.values())} free "
                 f"({', '.join(f'{kind} {count}' for kind, count in sorted(free_kinds.items()))}), "
                 f"{len(holding)} of {len(complete)} complete groups hold every kind, "
                 f"largest distance {largest_after}")

        low_inputs = {master: None if master.startswith("SDF") else
                      [pin for pin, direction in macros[master]["pins"].items() if direction == "INPUT"]
                      for master in spare_masters}
        leakage = read_leakage(arguments.liberty, low_inputs)
        spare_leakage = sum(leakage[master] * count for master, count in spare_masters.items())
        spare_count = sum(spare_masters.values())

        say()
        say(f"Logic cells: {len(distances)} (standard cells of class CORE, without spares and the clock tree's "
            f"{len(clock_cells)} buffers and inverters)")
        say(f"Largest distance to a complete group: {largest:.2f} um (x plus y), reach {reach:.1f} um")
        say(f"{'Cell':<60} {'x (um)':>9} {'y (um)':>9} {'Distance':>9} Group")
        for distance, name, x, y, number in distances[:10]:
            say(f"{name:<60} {x:9.2f} {y:9.2f} {distance:9.2f} spare_{number}")
        say()
        say(f"{'Figure':<44} Value")
        say(f"{'Groups, complete of all':<44} {len(complete)} of {len(groups)}")
        say(f"{'Spare cells':<44} {spare_count}")
        say(f"{'Spare area (um2)':<44} {spare_area:.2f}")
        say(f"{'Standard cells without spares':<44} {cell_count}")
        say(f"{'Their area, fillers and decaps aside (um2)':<44} {cell_area:.2f}")
        say(f"{'Spare share of that area':<44} {100 * spare_area / cell_area:.2f}%")
        say(f"{'Spare leakage at TT, inputs low (nW)':<44} {spare_leakage:.2f}")
        say()
        say(f"{'Spare master':<28} {'Cells':>6} {'Leakage each (nW)':>18}")
        for master, count in sorted(spare_masters.items()):
            say(f"{master:<28} {count:6d} {leakage[master]:18.3f}")

        say()
        say(f"After the changes listed in {arguments.used}" if arguments.used else "After changes (no list of used spares given)")
        say(f"{'Spare':<24} {'Group':<10} {'x (um)':>9} {'y (um)':>9} Change")
        for name, kind, number, (x, y) in taken:
            say(f"{name:<24} spare_{number:<4} {x:9.2f} {y:9.2f} {used[name]}")
        if not taken:
            say("(none)")
        say()
        say(f"{'Kind':<8} {'Built':>6} {'Free':>6}")
        for kind in sorted(built_kinds):
            say(f"{kind:<8} {built_kinds[kind]:6d} {free_kinds[kind]:6d}")
        say()
        say(f"{'Figure':<44} Value")
        say(f"{'Spares used, ties aside':<44} {len(taken)}")
        say(f"{'Spares left free, ties aside':<44} {sum(free_kinds.values())} of {sum(built_kinds.values())}")
        say(f"{'Groups still holding every kind':<44} {len(holding)} of {len(complete)}")
        say(f"{'Largest distance to such a group':<44} {largest_after} (reported, not judged)")
        for distance, name, x, y, number in distances_after[:5]:
            say(f"  {name:<58} {x:9.2f} {y:9.2f} {distance:9.2f} spare_{number}")

        if largest > reach:
            failures.insert(0, f"{distances[0][1]} lies {largest:.2f} um from the nearest complete group, "
                               f"over the reach of {reach:.1f} um")
        result = (f"{len(groups)} groups, {spare_count} cells, {spare_area:.2f} um2, "
                  f"largest distance {largest:.2f} um of {reach:.1f}")
    except (CheckError, ValueError, IndexError, KeyError) as error:
        failures.insert(0, str(error))
        result = ""

    verdict = f"spares: PASS ({arguments.level}: {result})" if not failures else \
        f"spares: FAIL ({arguments.level}): {failures[0]}" + (f", and {len(failures) - 1} more" if len(failures) > 1 else "")
    summary = f"spares after changes ({arguments.level}): {after}" if after else ""
    lines.extend(f"fault: {failure}" for failure in failures)
    if summary:
        lines.append(summary)
    lines.append(verdict)
    try:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"spares: FAIL ({arguments.level}): cannot write {arguments.report}: {error.strerror}")
        return 1
    if summary:
        print(summary)
    print(verdict)
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
