#!/usr/bin/env python3
"""Power of one level broken down by group and by unit.

Reads a table of instance power (instance, cell, internal, switching, leakage and
total power in W, tab separated, one header line; the sign-off's power/instances.tsv
has this form, and so has flow/power.tcl's) and the level's DEF for its clock nets.

Groups:
  sram        SRAM macros and register files (cells fakeram*, fakeregfile*)
  clock       the clock network: every cell that drives a clock net (USE CLOCK in the
              DEF), and every integrated clock gate
  registers   flip-flops and latches
  logic       all other cells (combinational logic, repair and hold buffers, ties)
  blocks      hardened blocks (their own run's figure, given with --block NAME=MW)

Units are the first level of the hierarchy (u_*, g_*); cells that the flow added at
the level's root go to 'clock network', 'repair buffers', 'hold buffers' or 'spares' by
their names. Synthesis flattens the hierarchy, so a logic cell with a name of its own
(a name that starts with '_') takes the unit of most of its neighbours on signal nets (a few passes); what finds none,
and the level's own registers, stay '(root)'.

Usage: power_breakdown.py INSTANCES.tsv DESIGN.def [--fixed CELL=MW ...]
       [--limits LIMITS.toml] [--block CELL=MW ...] [--top N]
--fixed adds a fixed figure to each instance of a cell; --limits takes these from the
power.macro_mw table of a sign-off configuration. The script fails on a line it cannot read, on an instance with no cell, and
on a total that does not equal the sum of its groups.
"""
import argparse
import collections
import re
import sys
import tomllib

REPAIR = re.compile(r"^(rebuffer|load_slew|input|output|max_cap|max_length|wire|split|repair|buffer|place)\d*")
HOLD = re.compile(r"^hold\d*")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clknet|clock_|cts_)")


def read_nets(def_path):
    """Instances whose Y or GCLK pin lies on a net marked USE CLOCK, and the instances
    of every other net."""
    drivers = set()
    nets = []
    in_nets = False
    record = []
    with open(def_path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if in_nets and stripped.startswith("END NETS"):
                break
            if not in_nets:
                continue
            record.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(record)
            record = []
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
            if "+ USE CLOCK" in text:
                for inst, pin in pins:
                    if pin in ("Y", "GCLK"):
                        drivers.add(inst.replace("\\", ""))
            elif "+ USE POWER" not in text and "+ USE GROUND" not in text and len(pins) < 64:
                nets.append([inst.replace("\\", "") for inst, pin in pins if inst != "PIN"])
    if not drivers:
        raise SystemExit(f"power_breakdown: no clock net with a driver in {def_path}")
    return drivers, nets


def attribute(names, nets, passes=4):
    """Unit of each cell named by the tool (synthesis flattens the hierarchy): the unit
    that most of its neighbours on signal nets belong to, spread over a few passes."""
    neighbours = collections.defaultdict(list)
    for net in nets:
        for inst in net:
            neighbours[inst].extend(other for other in net if other != inst)
    for _ in range(passes):
        found = {}
        for inst, unit in names.items():
            if unit != "(root)" or not inst.startswith("_"):
                continue
            votes = collections.Counter(names.get(other) for other in neighbours[inst])
            votes.pop(None, None)
            votes.pop("(root)", None)
            for name in ("clock network", "repair buffers", "hold buffers", "spares"):
                votes.pop(name, None)
            if votes:
                found[inst] = votes.most_common(1)[0][0]
        if not found:
            break
        names.update(found)
    return names


def group_of(inst, cell, clocks, blocks):
    if cell in blocks:
        return "blocks"
    if cell.startswith(("fakeram", "fakeregfile")):
        return "sram"
    if cell.startswith("ICG") or inst in clocks:
        return "clock"
    if re.match(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)", cell):
        return "registers"
    return "logic"


def unit_of(inst, group):
    first = re.split(r"[./]", inst, maxsplit=1)[0]
    if re.match(r"^(u|g)_", first):
        return re.sub(r"\[\d+\]$", "[*]", first)
    if group == "clock" or CLOCK_NAME.match(inst):
        return "clock network"
    if HOLD.match(inst):
        return "hold buffers"
    if REPAIR.match(inst):
        return "repair buffers"
    if inst.startswith("spare"):
        return "spares"
    return "(root)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("design_def")
    parser.add_argument("--fixed", action="append", default=[])
    parser.add_argument("--limits")
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args()

    fixed = {}
    for item in args.fixed:
        cell, value = item.split("=")
        fixed[cell] = float(value) * 1e-3
    if args.limits:
        with open(args.limits, "rb") as handle:
            table = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        if not table:
            raise SystemExit(f"power_breakdown: no power.macro_mw in {args.limits}")
        for cell, value in table.items():
            fixed[cell] = float(value) * 1e-3
    blocks = {}
    for item in args.block:
        cell, value = item.split("=")
        blocks[cell] = float(value) * 1e-3

    clocks, nets = read_nets(args.design_def)
    rows = []
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or len(header) != 6:
            raise SystemExit(f"power_breakdown: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"power_breakdown: line {number} has {len(fields)} fields")
            inst, cell = fields[0], fields[1]
            if not cell:
                raise SystemExit(f"power_breakdown: line {number}: {inst} has no cell")
            internal, switching, leakage, power = (float(value) for value in fields[2:])
            power += fixed.get(cell, 0.0) + blocks.get(cell, 0.0)
            group = group_of(inst, cell, clocks, blocks)
            rows.append((inst, cell, group, unit_of(inst, group), internal, switching, leakage, power))
    if not rows:
        raise SystemExit("power_breakdown: no instance read")
    units_of = attribute({row[0]: row[3] for row in rows}, nets)

    groups = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    parts = collections.Counter()
    largest = []
    count = 0
    total = 0.0
    if True:
        for inst, cell, group, unit, internal, switching, leakage, power in rows:
            unit = units_of[inst]
            groups[group] += power
            units[unit][group] += power
            parts["internal"] += internal
            parts["switching"] += switching
            parts["leakage"] += leakage
            total += power
            count += 1
            largest.append((power, inst, cell))
    if not count:
        raise SystemExit("power_breakdown: no instance read")
    if abs(sum(groups.values()) - total) > 1e-9:
        raise SystemExit("power_breakdown: groups do not add up to the total")

    order = ["sram", "clock", "registers", "logic", "blocks"]
    print(f"instances {count}, total {total * 1e3:.3f} mW "
          f"(internal {parts['internal'] * 1e3:.3f}, switching {parts['switching'] * 1e3:.3f}, "
          f"leakage {parts['leakage'] * 1e3:.3f} mW before fixed and block figures)")
    print()
    print("group      mW       share")
    for group in order:
        if group in groups:
            print(f"{group:<10} {groups[group] * 1e3:8.3f} {100 * groups[group] / total:6.1f}%")
    print()
    print("unit                     " + " ".join(f"{group:>9}" for group in order) + "     total")
    for unit, row in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        print(f"{unit:<24} " + " ".join(f"{row[group] * 1e3:9.3f}" for group in order)
              + f" {sum(row.values()) * 1e3:9.3f}")
    print()
    print(f"largest {args.top} instances")
    for power, inst, cell in sorted(largest, reverse=True)[:args.top]:
        print(f"  {power * 1e3:8.3f} mW  {inst} ({cell})")


if __name__ == "__main__":
    sys.exit(main())
