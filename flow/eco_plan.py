#!/usr/bin/env python3
"""Metal-only patch of release 2.1 (ERRORS bit 4) on the spare cells of a routed top."""

import argparse
import collections
import glob
import gzip
import math
import os
import random
import re
import sys

CHANGE = "errors_drain_stalled"
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


# Liberty: output functions and sequential cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        starts = [match for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            pin_starts = list(re.finditer(r"\n\s*pin \((\w+)\) \{", body))
            for pin_index, pin_match in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin_match.end():pin_end]
                direction = re.search(r"\n\s*direction : (\w+);", pin_body)
                function = re.search(r'\n\s*function : "([^"]*)"', pin_body)
                pins[pin_match.group(1)] = (direction.group(1) if direction else None,
                                            function.group(1) if function else None)
            sequential = bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell)\b", body))
            cells.setdefault(match.group(1), {"pins": pins, "sequential": sequential})
    if not cells:
        sys.exit("eco_plan: no cell read from the Liberty files")
    return cells


# Netlist: ports and instances of the flat top module
def read_netlist(path, top):
    with open(path) as source:
        text = source.read()
    start = text.find(f"module {top}")
    if start < 0:
        sys.exit(f"eco_plan: module {top} not found in {path}")
    text = text[start:text.index("endmodule", start)]
    ports = {}
    for match in re.finditer(r"\n\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", text):
        for name in match.group(5).split(","):
            name = name.strip()
            if match.group(2):
                low, high = sorted((int(match.group(3)), int(match.group(4))))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    instances = {}
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", text, re.S):
        connections = {pin: net.strip().lstrip("\\") for pin, net in pin_pattern.findall(match.group(3))}
        instances[match.group(2).lstrip("\\")] = (match.group(1), connections)
    if not instances:
        sys.exit(f"eco_plan: no instance read from {path}")
    return ports, instances


# DEF: placement and each net's routed layers
def def_name(name):
    return name.replace("\\", "")


def read_def(path):
    places = {}
    layers = collections.defaultdict(set)
    section = None
    net = None
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    places[def_name(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                        match.group(5))
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = def_name(match.group(1))
                for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", line):
                    layers[net].add(layer)
                for via in re.findall(r"\) (VIA\d\d|V\d\w*)", line):
                    layers[net].add(via)
    if not places:
        sys.exit(f"eco_plan: no placed component read from {path}")
    return places, layers


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_setting(path, name):
    with open(path) as source:
        match = re.search(rf"^set {name} (\S+)", source.read(), re.M)
    if not match:
        sys.exit(f"eco_plan: {name} not set in {path}")
    return float(match.group(1))


# Random simulation of the combinational logic
def python_function(text):
    return compile(text.replace("!", "~").replace("*", "&").replace("+", "|"), "function", "eval")


def simulate(cells, ports, instances, fixed, rng):
    signature = {}
    driven = set()
    for name, (cell, connections) in instances.items():
        library = cells.get(cell)
        for pin, net in connections.items():
            if library and library["pins"].get(pin, (None, None))[0] == "output":
                driven.add(net)
    for port, direction in ports.items():
        if direction == "input":
            signature[port] = rng.getrandbits(PATTERNS)
    combinational = []
    for name, (cell, connections) in instances.items():
        library = cells.get(cell)
        if library is None or library["sequential"]:
            for pin, net in connections.items():
                output = library is None or library["pins"].get(pin, (None, None))[0] == "output"
                if output and (library is not None or net not in driven):
                    signature.setdefault(net, rng.getrandbits(PATTERNS))
        else:
            combinational.append(name)
            for pin, net in connections.items():
                if net not in driven:
                    signature.setdefault(net, rng.getrandbits(PATTERNS))
    for net, value in fixed.items():
        signature[net] = value & MASK
    compiled = {}
    pending = collections.deque(combinational)
    waiting = 0
    while pending:
        name = pending.popleft()
        cell, connections = instances[name]
        pins = cells[cell]["pins"]
        values = {}
        ready = True
        for pin, net in connections.items():
            if pins.get(pin, (None, None))[0] != "input":
                continue
            if net in signature:
                values[pin] = signature[net]
            else:
                ready = False
                break
        if not ready:
            pending.append(name)
            waiting += 1
            if waiting > len(pending) + 1:
                sys.exit(f"eco_plan: combinational loop through {name}")
            continue
        waiting = 0
        for pin, net in connections.items():
            direction, function = pins.get(pin, (None, None))
            if direction == "output":
                if function is None:
                    sys.exit(f"eco_plan: {cell}/{pin} has no function")
                if function not in compiled:
                    compiled[function] = python_function(function)
                signature[net] = eval(compiled[function], {}, values) & MASK
    return signature


def register(instances, rtl_name):
    hits = [name for name in instances if name.startswith(rtl_name + "$")]
    if len(hits) != 1:
        sys.exit(f"eco_plan: register {rtl_name} matches {len(hits)} instances")
    cell, connections = instances[hits[0]]
    if "QN" in connections:
        return hits[0], connections["QN"], True
    return hits[0], connections["Q"], False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--top-layer", default="M4")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    ports, instances = read_netlist(arguments.netlist, "lli_top")
    places, routed_layers = read_def(arguments.def_path)
    sizes = read_lef_sizes(arguments.lef)
    reach = read_setting(arguments.settings, "spare_reach")

    def centre(instance):
        master, x, y, _ = places[instance]
        width, height = sizes.get(master, (0.0, 0.0))
        return x / 1000.0 + width / 2, y / 1000.0 + height / 2

    def distance(first, second):
        (x1, y1), (x2, y2) = centre(first), centre(second)
        return abs(x1 - x2) + abs(y1 - y2)

    # Pins of each net
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        pins = cells.get(cell, {"pins": {}})["pins"]
        for pin, net in connections.items():
            if pins.get(pin, (None, None))[0] == "output":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # Patterns: the access registers are biased towards a write or read of ERRORS
    rng = random.Random(2021)
    fixed = {}
    access = {}

    def biased(probability):
        return sum(1 << bit for bit in range(PATTERNS) if rng.random() < probability)

    def hold(rtl_name, value):
        instance, net, inverted = register(instances, rtl_name)
        fixed[net] = ~value if inverted else value
        access[rtl_name] = value & MASK

    choice = [rng.random() for _ in range(PATTERNS)]
    index = [0x0E if pick < 0.5 else 0x0E ^ (1 << rng.randrange(8)) if pick < 0.75 else rng.randrange(256)
             for pick in choice]
    for bit in range(8):
        hold(f"u_register_port.access_index[{bit}]", sum(((index[k] >> bit) & 1) << k for k in range(PATTERNS)))
    for rtl_name, probability in [("u_registers.access_ready", 0.85), ("u_registers.u_request_sync.q", 0.85),
                                  ("u_registers.access_ack", 0.15), ("u_register_port.access_write", 0.7),
                                  ("u_register_port.access_write_data[4]", 0.5), ("u_drain.stall", 0.5),
                                  ("core_reset_n", 0.8)]:
        hold(rtl_name, biased(probability))
    signature = simulate(cells, ports, instances, fixed, rng)

    # The change's signals, as functions of the registers
    perform = access["u_registers.access_ready"] & access["u_registers.u_request_sync.q"] & ~access["u_registers.access_ack"]
    select = MASK
    for bit in range(8):
        value = access[f"u_register_port.access_index[{bit}]"]
        select &= value if (0x0E >> bit) & 1 else ~value
    select &= MASK
    wanted = {
        "write_errors": (perform & access["u_register_port.access_write"] & select, MASK),
        "write_data_4": (access["u_register_port.access_write_data[4]"], MASK),
        "stall": (access["u_drain.stall"], MASK),
        "reset_n": (access["core_reset_n"], MASK),
        "select_errors_n": (~select & MASK, MASK),
    }
    found = {}
    for key, (value, care) in wanted.items():
        if value & care in (0, care):
            sys.exit(f"eco_plan: the patterns never toggle {key}")
        nets = sorted(net for net, simulated in signature.items()
                      if (simulated ^ value) & care == 0 and net in driver and not net.startswith("spare_"))
        if not nets:
            sys.exit(f"eco_plan: no net carries {key}")
        found[key] = nets

    # Read data register of bit 4: its D comes from an inverter, whose input the change gates
    read_register, _, _ = register(instances, "u_registers.access_read_data[4]")
    read_data = instances[read_register][1]["D"]
    read_inverter, read_pin = driver[read_data]
    inverter_cell, inverter_pins = instances[read_inverter]
    if cells[inverter_cell]["pins"][read_pin][1] != "!A" or len(loads[read_data]) != 1:
        sys.exit(f"eco_plan: {read_data} is not an inverter's output with one load")
    read_inverted = inverter_pins["A"]

    # Spare groups, complete and free
    groups = collections.defaultdict(dict)
    for name, (cell, connections) in instances.items():
        match = re.match(r"spare_(\d+)_([A-Z0-9]+)_(\d+)$", name)
        if match:
            groups[int(match.group(1))][f"{match.group(2)}_{match.group(3)}"] = name
    needed = ["AND2_1", "NOR2_1", "AO221_1", "OA332_1", "SDFH_1"]

    def free(name):
        cell, connections = instances[name]
        pins = cells[cell]["pins"]
        if cell.startswith("SDFH"):
            return connections.get("D", "").startswith("spare_")
        for pin, net in connections.items():
            direction = pins.get(pin, (None, None))[0]
            if direction == "output" and loads.get(net):
                return False
            if direction == "input" and not net.startswith("spare_"):
                return False
        return True

    candidates = [group for group, members in groups.items()
                  if all(kind in members and free(members[kind]) for kind in needed)]
    if not candidates:
        sys.exit("eco_plan: no spare group holds the cells that the change needs")

    # Equivalent nets: those on M1 to M4 first, then the nearest
    low_layers = {"M1", "M2", "M3", "M4", "VIA12", "VIA23", "VIA34"}

    def nearest(net_list, anchor):
        def key(net):
            high = not routed_layers.get(net, set()) <= low_layers
            return (high, min(distance(anchor, cell) for cell, _ in [driver[net]] + loads[net]))
        return min(net_list, key=key)

    def cost(group):
        anchor = groups[group]["AO221_1"]
        points = [driver[nearest(found[key], anchor)][0] for key in found] + [read_register, read_inverter]
        return max(distance(anchor, point) for point in points)

    group = min(candidates, key=cost)
    spare = {kind: groups[group][kind] for kind in needed}
    anchor = spare["AO221_1"]
    flop_output = instances[spare["SDFH_1"]][1]["QN"]
    nets = {key: nearest(found[key], anchor) for key in found}
    tie = instances[spare["AO221_1"]][1]["C"]

    # Rewiring
    #   clear = write_errors & write_data_4                          AND2
    #   keep  = ~(QN | clear), the bit held unless cleared           NOR2
    #   D     = (reset_n & stall) | (reset_n & keep)                 AO221, C stays tied low
    #   gated = read_inverted & (QN | select_errors_n)               OA332, the rest tied low
    # The read data inverter then gives its old value or'ed with bit 4 when ERRORS is read.
    new_nets = {
        "clear": "eco_errors_4_clear",
        "keep": "eco_errors_4_keep",
        "next": "eco_errors_4_next",
        "gated": "eco_read_data_4_gated",
    }
    connections = [
        (spare["AND2_1"], "A", nets["write_errors"]),
        (spare["AND2_1"], "B", nets["write_data_4"]),
        (spare["AND2_1"], "Y", new_nets["clear"]),
        (spare["NOR2_1"], "A", flop_output),
        (spare["NOR2_1"], "B", new_nets["clear"]),
        (spare["NOR2_1"], "Y", new_nets["keep"]),
        (spare["AO221_1"], "A1", nets["reset_n"]),
        (spare["AO221_1"], "A2", nets["stall"]),
        (spare["AO221_1"], "B1", nets["reset_n"]),
        (spare["AO221_1"], "B2", new_nets["keep"]),
        (spare["AO221_1"], "Y", new_nets["next"]),
        (spare["SDFH_1"], "D", new_nets["next"]),
        (spare["OA332_1"], "A1", read_inverted),
        (spare["OA332_1"], "B1", flop_output),
        (spare["OA332_1"], "B2", nets["select_errors_n"]),
        (spare["OA332_1"], "C1", read_inverted),
        (spare["OA332_1"], "Y", new_nets["gated"]),
        (read_inverter, "A", new_nets["gated"]),
    ]

    # The patched logic, simulated again on the same patterns
    patched = {name: (cell, dict(pins)) for name, (cell, pins) in instances.items()}
    for instance, pin, net in connections:
        patched[instance][1][pin] = net
    bit = rng.getrandbits(PATTERNS)
    fixed[flop_output] = ~bit & MASK
    check = simulate(cells, ports, patched, fixed, random.Random(2021))
    clear = check[nets["write_errors"]] & check[nets["write_data_4"]]
    expected_next = access["core_reset_n"] & (access["u_drain.stall"] | (bit & ~clear)) & MASK
    baseline = simulate(cells, ports, instances, {**fixed}, random.Random(2021))
    expected_read = (baseline[read_data] | (select & bit)) & MASK
    if check[new_nets["next"]] != expected_next:
        sys.exit("eco_plan: the patched D of ERRORS bit 4 differs from the change")
    if check[read_data] != expected_read:
        sys.exit("eco_plan: the patched read data bit 4 differs from the change")
    if select & bit & ~baseline[read_data] & MASK == 0 or expected_next in (0, MASK):
        sys.exit("eco_plan: the patterns never exercise bit 4")

    # Touched nets: those that gain or lose a pin
    touched = set(new_nets.values())
    for instance, pin, net in connections:
        touched.add(net)
        old = instances[instance][1].get(pin)
        if old:
            touched.add(old)
    touched = sorted(touched)

    # Plan for the layout session
    with open(arguments.tcl, "w") as plan:
        plan.write(f"# Written by flow/eco_plan.py: change {CHANGE}, spare group {group}\n")
        for name in sorted(spare.values()):
            plan.write(f"eco_take {{{name}}}\n")
        for net in new_nets.values():
            plan.write(f"eco_new_net {net}\n")
        for instance, pin, net in connections:
            plan.write(f"eco_connect {{{instance}}} {pin} {{{net}}}\n")
        for instance in (spare["SDFH_1"], read_register):
            plan.write(f"# endpoint {{{instance}}} D\n")
    with open(arguments.nets, "w") as listing:
        listing.write("".join(net + "\n" for net in touched))
    with open(arguments.used, "w") as listing:
        listing.write("# Spare cells taken by metal-only changes\n")
        listing.write("# Written by flow/eco_plan.py from the ECO stage (make eco-spares-list); do not edit.\n")
        listing.write("# level    instance             change\n")
        for name in sorted(spare.values()):
            listing.write(f"lli_top    {name:<20} {CHANGE}\n")

    # Frozen table of the ECO level's sign-off: every layer above the change's top layer held
    top = int(arguments.top_layer.lstrip("M"))
    held = [layer for metal in range(top + 1, 10) for layer in (f"V{metal - 1}", f"M{metal}")] + ["V9"]
    with open(arguments.frozen, "w") as table:
        table.write(f"""# Written by flow/eco_plan.py from the ECO stage's plan; make frozen-table copies it here.
# Release 2.1 takes spare cells on release 2.0's routed top: every cell stays as it is, the
# wiring on {held[0]} and above is held, and only the {len(touched)} touched nets may be rerouted.
[frozen]
start = "build/lli_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = [{", ".join(f'"{layer}"' for layer in held)}]
reason = "release 2.1 is a metal-only change ({CHANGE}) on the spare cells of release 2.0's routed top"
""")
        for figure, most in [("cells_added", 0), ("cells_removed", 0), ("cells_resized", 0), ("cells_moved", 0),
                             ("nets_rerouted", len(touched))]:
            table.write(f"""
[[goal]]
figure = "{figure}"
max = {most}
""")

    # Report
    # Logic that a spare joins: the other cells on its functional nets in the patched netlist,
    # or for a spare that meets only spares there (the flop), the logic of those spares
    pins_on = collections.defaultdict(set)
    for name, (cell, pins) in patched.items():
        for pin, net in pins.items():
            if pin not in ("CLK", "SE", "SI"):
                pins_on[net].add(name)
    direct = {}
    for name in spare.values():
        nets_of = [net for pin, net in patched[name][1].items()
                   if pin not in ("CLK", "SE", "SI") and not re.match(r"spare_\d+_tie_\d+$", net)]
        direct[name] = {other for net in nets_of for other in pins_on[net] if other != name}
    joined = {}
    for name in spare.values():
        logic = {cell for cell in direct[name] if not cell.startswith("spare_")}
        if not logic:
            for neighbour in direct[name] & set(direct):
                logic |= {cell for cell in direct[neighbour] if not cell.startswith("spare_")}
        joined[name] = logic
    lines = [f"change {CHANGE}", f"spare group {group}, reach {reach:g} um"]
    lines.append(f"{'spare':<20} {'cell':<22} {'x um':>8} {'y um':>8} {'farthest logic':>15}  cell")
    worst = 0.0
    for name in sorted(spare.values()):
        x, y = centre(name)
        if not joined[name]:
            sys.exit(f"eco_plan: {name} joins no logic")
        far = max(joined[name], key=lambda cell: distance(name, cell))
        far_distance = distance(name, far)
        worst = max(worst, far_distance)
        lines.append(f"{name:<20} {instances[name][0]:<22} {x:8.2f} {y:8.2f} {far_distance:12.2f} um  {far}")
    lines.append(f"largest distance {worst:.2f} um of {reach:g} um")
    lines.append("signals found by simulation (equivalent nets; the nearest is taken):")
    for key in wanted:
        lines.append(f"  {key:<14} {nets[key]:<12} of {len(found[key])}: {' '.join(found[key][:8])}"
                     + (" ..." if len(found[key]) > 8 else ""))
    lines.append(f"  read data D    {read_data} from {read_inverter}, whose input {read_inverted} is gated")
    lines.append(f"touched nets ({len(touched)}):")
    for net in touched:
        layers = sorted(routed_layers.get(net, set()))
        lines.append(f"  {net:<24} {' '.join(layers) if layers else '(new or unrouted)'}")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if worst > reach:
        sys.exit(f"eco_plan: a spare lies {worst:.2f} um from its logic, over the reach of {reach:g} um")


if __name__ == "__main__":
    main()
