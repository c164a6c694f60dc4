#!/usr/bin/env python3
"""Crosstalk glitch screen of a level's clock and crossing nets, from its coupled extraction."""

import argparse
import gzip
import math
import os
import re
import sys
from collections import defaultdict

FILL = "coupling_fill"
SHOWN = 10


class CheckError(Exception):
    pass


def is_fill(name):
    return name == FILL or name.startswith(FILL + "_")


def read_table(path):
    """Victims, trace counts and the timer's figures of every net, as glitch.tcl writes them."""
    if not os.path.isfile(path):
        raise CheckError(f"{path}: missing, the timer session stopped")
    table = {"victims": defaultdict(list), "sinks": defaultdict(dict), "missed": {}, "other_sinks": [],
             "crossings": {}, "syncs": {}, "synchronizers": None, "pin_cap": {}, "nets": {}, "clocks": []}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t") if "\t" in line else line.split()
            if not fields or not fields[0]:
                continue
            kind = fields[0]
            try:
                if kind in ("level", "corner"):
                    table[kind] = fields[1]
                elif kind == "clocks":
                    table["clocks"] = fields[1:]
                elif kind == "victim":
                    table["victims"][fields[3]].append((fields[1], fields[2]))
                elif kind == "sinks":
                    table["sinks"][fields[1]][fields[2]] = int(fields[3])
                elif kind == "missed":
                    table["missed"][fields[1]] = (int(fields[2]), fields[3])
                elif kind == "other_sink":
                    table["other_sinks"].append((fields[1], fields[2]))
                elif kind == "crossing":
                    table["crossings"][fields[1]] = (int(fields[2]), int(fields[3]), int(fields[4]))
                elif kind == "sync":
                    table["syncs"][fields[1]] = (int(fields[2]), int(fields[3]))
                elif kind == "synchronizers":
                    table["synchronizers"] = int(fields[1])
                elif kind == "pin_cap":
                    table["pin_cap"][fields[1]] = None if fields[2] == "-" else float(fields[2])
                elif kind == "end":
                    table["end"] = True
                elif kind == "net":
                    name, drivers, driver, library, state = fields[1:6]
                    values = [None if value == "-" else float(value) for value in fields[6:11]]
                    table["nets"][name] = {"drivers": int(drivers), "driver": driver, "library": library,
                                           "state": state, "signoff_fastest": values[0], "coupled_fastest": values[1],
                                           "rise": values[2], "fall": values[3], "wire_cap": values[4]}
                else:
                    raise ValueError(kind)
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: line not understood: {line.strip()}") from None
    for key in ("level", "corner", "end"):
        if table.get(key) is None:
            raise CheckError(f"{path}: no {key} line, the timer session stopped early")
    return table


SPANS = {}


def slew_span(path):
    """Slew thresholds of a Liberty file, in percent of the swing."""
    if path in SPANS:
        return SPANS[path]
    opener = gzip.open if path.endswith(".gz") else open
    # Liberty's defaults are 20 and 80 percent.
    found = {"lower_rise": 20.0, "lower_fall": 20.0, "upper_rise": 80.0, "upper_fall": 80.0}
    pattern = re.compile(r"^\s*slew_(lower|upper)_threshold_pct_(rise|fall)\s*:\s*([0-9.]+)")
    try:
        with opener(path, "rt") as source:
            for line in source:
                if re.match(r"^\s*cell\s*\(", line):
                    break
                match = pattern.match(line)
                if match:
                    found[f"{match.group(1)}_{match.group(2)}"] = float(match.group(3))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}") from None
    if (found["lower_rise"], found["upper_rise"]) != (found["lower_fall"], found["upper_fall"]):
        raise CheckError(f"{path}: rise and fall slew thresholds differ")
    SPANS[path] = (found["lower_rise"], found["upper_rise"])
    return SPANS[path]


def read_couplings(path, victims):
    """Total capacitance and the coupling to each other net of the victims, in fF."""
    if not os.path.isfile(path):
        raise CheckError(f"{path}: missing, make check-coupling writes it")
    names = {}
    pin_nets = {}
    totals = {}
    couplings = {}
    ground = {}
    unit = None
    section = None
    net = None
    kept = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            where = f"{path}:{number}"
            if keyword == "*C_UNIT":
                scale = {"PF": 1e3, "FF": 1.0}.get(words[2].upper())
                if scale is None:
                    raise CheckError(f"{where}: capacitance unit {words[2]} not understood")
                unit = float(words[1]) * scale
                continue
            if keyword in ("*NAME_MAP", "*PORTS"):
                section = keyword
                continue
            if keyword == "*D_NET":
                net = words[1]
                totals[net] = float(words[2])
                section = "*D_NET"
                kept = names.get(net, net).replace("\\", "") in victims
                if kept:
                    couplings[net] = []
                    ground[net] = 0.0
                continue
            if keyword in ("*CONN", "*CAP", "*RES"):
                if section not in ("*D_NET", "*CONN", "*CAP", "*RES"):
                    raise CheckError(f"{where}: {keyword} outside a net")
                section = keyword
                continue
            if keyword == "*END":
                section = None
                continue
            if section == "*NAME_MAP" and keyword.startswith("*") and len(words) == 2:
                names[keyword] = words[1]
                continue
            if section == "*PORTS" and not keyword.startswith("*") and len(words) >= 2:
                continue
            if section == "*CONN" and keyword in ("*I", "*P") and len(words) >= 3:
                pin_nets[words[1]] = net
                continue
            if section == "*RES" and len(words) == 4:
                continue
            if section == "*CAP" and len(words) in (3, 4):
                if kept:
                    try:
                        value = float(words[-1])
                    except ValueError:
                        raise CheckError(f"{where}: line not understood: {line.strip()}") from None
                    if len(words) == 3:
                        ground[net] += value
                    else:
                        couplings[net].append((words[1], words[2], value))
                continue
            if keyword.startswith("*") and section is None:
                continue
            raise CheckError(f"{where}: line not understood: {line.strip()}")
    if unit is None:
        raise CheckError(f"{path}: no *C_UNIT")
    if section is not None:
        raise CheckError(f"{path}: ends inside a net")

    def net_of(node):
        if node in pin_nets:
            return pin_nets[node]
        prefix = node.rsplit(":", 1)[0]
        if prefix in totals:
            return prefix
        return None

    result = {}
    for net, pairs in couplings.items():
        name = names.get(net, net).replace("\\", "")
        others = defaultdict(float)
        for own, other, value in pairs:
            if net_of(own) != net:
                raise CheckError(f"{path}: coupling of {name} from node {own}, which is not on the net")
            other_net = net_of(other)
            if other_net is None:
                raise CheckError(f"{path}: coupling of {name} to node {other}, which is on no net")
            others[names.get(other_net, other_net).replace("\\", "")] += value * unit
        total = totals[net] * unit
        listed = ground[net] * unit + sum(others.values())
        # A coupling listed only on the other net would be missing here.
        if abs(listed - total) > 1e-3 * total + 1e-6:
            raise CheckError(f"{path}: {name} lists {listed:.4f} fF against its total of {total:.4f} fF")
        result[name] = (total, dict(others))
    return result


def screen(table, couplings):
    """Peak noise of every victim at one corner, and the victims that cannot be screened."""
    errors = []
    nets = table["nets"]

    # Transition of the chip wires
    fastest = None
    for name, figures in nets.items():
        slews = [value for value in (figures["signoff_fastest"], figures["coupled_fastest"]) if value]
        if figures["state"] != "switching" or figures["drivers"] != 1 or not slews or figures["library"] == "-":
            continue
        lower, upper = slew_span(figures["library"])
        ramp = min(slews) / ((upper - lower) / 100)
        if fastest is None or ramp < fastest[0]:
            fastest = (ramp, min(slews), name, lower, upper)
    if fastest is None:
        raise CheckError("no net of the level has a slew")
    fill_ramp = fastest[0]

    results = []
    without_slew = set()
    constant = set()
    for name in sorted(table["victims"]):
        figures = nets.get(name)
        if name not in couplings:
            errors.append(f"{name}: no net in the coupled extraction")
            continue
        if figures is None:
            errors.append(f"{name}: not in the timer's design")
            continue
        if figures["drivers"] != 1:
            errors.append(f"{name}: {figures['drivers']} drivers")
            continue
        if figures["library"] == "-":
            errors.append(f"{name}: driver {figures['driver']} has no library cell, no driving cell for a port")
            continue
        if not figures["rise"] or not figures["fall"]:
            errors.append(f"{name}: no slew at driver {figures['driver']}")
            continue
        pin_cap = table["pin_cap"].get(name)
        if pin_cap is None:
            errors.append(f"{name}: no load pin capacitance from the timer")
            continue
        total, others = couplings[name]
        wire_cap = figures["wire_cap"]
        if wire_cap is None or abs(wire_cap - total) > 0.01 * total + 0.01:
            errors.append(f"{name}: the timer has {wire_cap} fF of wire against {total:.4f} fF in the extraction")
            continue

        capacitance = total + pin_cap
        lower, upper = slew_span(figures["library"])
        resistance = max(figures["rise"], figures["fall"]) / (math.log(upper / lower) * capacitance)
        share = 0.0
        hold = 0.0
        peak = 0.0
        wire_peak = 0.0
        largest = ("-", 0.0, 0.0)
        coupling_sum = 0.0
        for other, value in others.items():
            if is_fill(other):
                ramp = fill_ramp
                wire_peak += resistance * value / ramp * (1 - math.exp(-ramp / (resistance * capacitance)))
            else:
                aggressor = nets.get(other)
                if aggressor is not None and aggressor["state"] == "constant":
                    constant.add(other)
                    continue
                slews = [] if aggressor is None else \
                    [slew for slew in (aggressor["signoff_fastest"], aggressor["coupled_fastest"]) if slew]
                if not slews or aggressor["drivers"] != 1 or aggressor["library"] == "-":
                    without_slew.add(other)
                    ramp = fill_ramp
                else:
                    aggressor_lower, aggressor_upper = slew_span(aggressor["library"])
                    ramp = min(slews) / ((aggressor_upper - aggressor_lower) / 100)
            coupling_sum += value
            share += value / capacitance
            hold += resistance * value / ramp
            peak += resistance * value / ramp * (1 - math.exp(-ramp / (resistance * capacitance)))
            if value > largest[1]:
                largest = (other, value, ramp)
        results.append({"net": name, "noise": peak, "share": share, "hold": hold,
                        "own": peak - wire_peak, "capacitance": capacitance,
                        "coupling": coupling_sum, "largest": largest, "resistance": resistance})
    return results, errors, fastest, without_slew, constant


def table_lines(title, results):
    lines = [title, f"  {'net':<36} {'V/VDD':>6} {'share':>6} {'hold':>6} {'own':>6} {'C_v fF':>7} {'Cc fF':>7}  "
             f"{'largest aggressor':<30} {'Cc fF':>6} {'R_v kohm':>8} {'t ps':>6}"]
    for result in results[:SHOWN]:
        other, value, ramp = result["largest"]
        lines.append(f"  {result['net']:<36} {result['noise']:6.3f} {result['share']:6.3f} {result['hold']:6.3f} "
                     f"{result['own']:6.3f} {result['capacitance']:7.2f} {result['coupling']:7.2f}  {other:<30} "
                     f"{value:6.2f} {result['resistance']:8.3f} {ramp:6.1f}")
    if not results:
        lines.append("  none")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("coupled", help="SPEF of the level that keeps every coupling by pairs of nets")
    parser.add_argument("tables", nargs="+", metavar="CORNER=TABLE", help="net table of glitch.tcl at a corner")
    parser.add_argument("--limit", type=float, default=0.25, help="largest peak noise, as a fraction of VDD")
    parser.add_argument("--reports", required=True, help="folder for a report per corner")
    parser.add_argument("--pending", default="signoff/pending", help="misses listed with their figures")
    options = parser.parse_args()

    status = 0
    listed = set()
    if os.path.isfile(options.pending):
        with open(options.pending) as source:
            listed = {line.split()[0] for line in source if line.strip()}
    if not 0 < options.limit < 1:
        print(f"glitch: FAIL limit {options.limit:g} outside 0 to 1")
        return 1
    tables = []
    for argument in options.tables:
        corner, _, path = argument.partition("=")
        try:
            table = read_table(path)
            if (table["level"], table["corner"]) != (options.level, corner):
                raise CheckError(f"{path}: holds {table['level']} at {table['corner']}")
            tables.append(table)
        except CheckError as error:
            print(f"glitch: FAIL {error}")
            print(f"glitch: FAIL ({options.level} {corner})")
            status = 1
    try:
        victims = set()
        for table in tables:
            victims.update(table["victims"])
        couplings = read_couplings(options.coupled, victims)
    except (CheckError, OSError) as error:
        print(f"glitch: FAIL {error}")
        for table in tables:
            print(f"glitch: FAIL ({options.level} {table['corner']})")
        return 1

    for table in tables:
        level = table["level"]
        corner = table["corner"]
        failures = []
        report = [f"glitch: {level} at {corner}, limit {options.limit:g} of VDD",
                  f"Coupled extraction {options.coupled}",
                  "Peak noise V/VDD = sum R_v Cc_i / t_i (1 - exp(-t_i / (R_v C_v))), every aggressor "
                  "switching at once in one direction",
                  "Columns share (sum Cc_i / C_v) and hold (sum R_v Cc_i / t_i) are the limits of that peak "
                  "for a slow and for a fast victim, own the noise of the level's nets alone, without the "
                  "chip wires", ""]

        # Victims
        clock_nets = {name for name, roles in table["victims"].items() if any(r[0] == "clock" for r in roles)}
        crossing_nets = {name for name, roles in table["victims"].items() if any(r[0] != "clock" for r in roles)}
        for clock in table["clocks"]:
            count = sum(1 for roles in table["victims"].values() if ("clock", clock) in roles)
            sinks = table["sinks"].get(clock, {})
            report.append(f"Clock {clock}: {count} nets to " +
                          ", ".join(f"{sinks.get(kind, 0)} {kind}" for kind in ("register", "macro", "block", "other"))
                          + " pins")
            if count == 0:
                failures.append(f"no clock net traced from {clock}")
            missed, example = table["missed"].get(clock, (0, ""))
            if missed:
                failures.append(f"{missed} clock pins of {clock} lie off the traced nets, such as {example}")
        for clock, pin in table["other_sinks"]:
            report.append(f"  {clock} also reaches {pin}")
        if not clock_nets:
            failures.append("no clock nets found")
        if len(table["clocks"]) > 1:
            for direction, (paths, endpoints, count) in sorted(table["crossings"].items()):
                report.append(f"Crossing {direction.replace('>', ' to ')}: {count} nets on {paths} paths "
                              f"to {endpoints} endpoints")
            for instance, (paths, count) in sorted(table["syncs"].items()):
                report.append(f"Synchronizer {instance}: {count} nets between the stages on {paths} paths")
                if not count:
                    failures.append(f"no path between the stages of {instance}")
            if not table["synchronizers"]:
                failures.append("no synchronizer found")
            if not crossing_nets:
                failures.append("no crossing nets found")

        try:
            results, errors, fastest, without_slew, constant = screen(table, couplings)
        except CheckError as error:
            results, errors, fastest, without_slew, constant = [], [str(error)], None, set(), set()
        failures.extend(f"cannot screen {error}" for error in errors[:SHOWN])
        if len(errors) > SHOWN:
            failures.append(f"cannot screen {len(errors) - SHOWN} more nets, listed in the report")
            report.extend(f"Cannot screen {error}" for error in errors[SHOWN:])
        if fastest:
            ramp, slew, name, lower, upper = fastest
            report.append(f"Chip wires: t = {ramp:.1f} ps, the fastest slew of the level, {slew:.1f} ps "
                          f"({lower:g} to {upper:g} %) at {name}")
        report.append(f"Aggressors without a slew, taken at the chip wires' t: {len(without_slew)}"
                      + (f", such as {sorted(without_slew)[0]}" if without_slew else ""))
        report.append(f"Aggressors with a constant driver, left out: {len(constant)}")
        report.append("")

        # Worst nets
        results.sort(key=lambda result: result["noise"], reverse=True)
        groups = (("clock", [r for r in results if r["net"] in clock_nets]),
                  ("crossing", [r for r in results if r["net"] in crossing_nets]))
        lines = []
        for group, members in groups:
            if group == "crossing" and len(table["clocks"]) < 2:
                continue
            report.extend(table_lines(f"Worst {group} nets of {len(members)}", members))
            report.append("")
            if members:
                worst = members[0]
                lines.append(f"glitch: {level} {corner} {group} worst {worst['noise']:.3f} at {worst['net']} "
                             f"(limit {options.limit:g})")
            over = [r for r in members if r["noise"] > options.limit]
            key = f"glitch_{group}"
            if over and key in listed:
                lines.append(f"glitch: MISS {len(over)} {group} nets above {options.limit:g}, worst {over[0]['net']} "
                             f"at {over[0]['noise']:.3f}, listed in signoff/pending as {key}")
            elif over:
                failures.append(f"{len(over)} {group} nets above {options.limit:g}, worst {over[0]['net']} "
                                f"at {over[0]['noise']:.3f}")
                report.append(f"{group.capitalize()} nets above the limit")
                report.extend(f"  {r['net']} {r['noise']:.3f}" for r in over)
                report.append("")

        counts = f"glitch: {level} {corner} {len(clock_nets)} clock nets"
        if len(table["clocks"]) > 1:
            counts += f", {len(crossing_nets)} crossing nets"
        if fastest:
            counts += f", chip wires at t {fastest[0]:.1f} ps"
        lines.insert(0, counts)
        for failure in dict.fromkeys(failures):
            lines.append(f"glitch: FAIL {failure}")
            report.append(f"FAIL {failure}")
        verdict = f"glitch: {'FAIL' if failures else 'PASS'} ({level} {corner})"
        lines.append(verdict)
        report.append(verdict)
        if failures:
            status = 1
        print("\n".join(lines))
        os.makedirs(options.reports, exist_ok=True)
        with open(os.path.join(options.reports, f"{level}_{corner}.rpt"), "w") as target:
            target.write("\n".join(lines + [""] + report) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
