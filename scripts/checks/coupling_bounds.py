#!/usr/bin/env python3
"""Parasitics of a level under the coupling bounds, from an extraction that keeps every coupling."""

import argparse
import math
import os
import sys


class CheckError(Exception):
    pass


HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


def read_windows(path):
    """Switching windows by net: (clock, victim windows, aggressor windows), each a list of
    (start, end) in ps after each edge of the clock that launches the net, or None for a net
    that can switch at any time. Also returns the period of each clock."""
    if not os.path.isfile(path):
        raise CheckError(f"{path}: missing")
    windows = {}
    periods = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "period" and len(words) == 3:
                periods[words[1]] = float(words[2])
                continue
            if len(words) == 2 and words[1] == "any":
                windows[words[0]] = None
            elif len(words) >= 4 and words[1] == "at" and "/" in words[3:]:
                slash = words.index("/", 3)
                victim = [float(word) for word in words[3:slash]]
                other = [float(word) for word in words[slash + 1:]]
                if len(victim) % 2 or len(other) % 2:
                    raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
                victim = list(zip(victim[0::2], victim[1::2]))
                windows[words[0]] = (words[2], victim, victim + list(zip(other[0::2], other[1::2])))
            else:
                raise CheckError(f"{path}:{number}: line not understood: {line.strip()}")
    if not periods or min(periods.values()) <= 0:
        raise CheckError(f"{path}: no clock periods")
    if not windows:
        raise CheckError(f"{path}: no nets")
    for name, window in windows.items():
        if window is not None and window[0] not in periods:
            raise CheckError(f"{path}: {name} is launched by {window[0]}, which has no period")
    return windows, periods


def overlap(victim, aggressor, periods):
    """Whether an aggressor can switch while its victim does: always, unless one clock launches
    both and their windows, repeating with its period, never meet."""
    if victim is None or aggressor is None or victim[0] != aggressor[0]:
        return True
    period = periods[victim[0]]
    for start, end in victim[1]:
        for other_start, other_end in aggressor[2]:
            if (end - start) + (other_end - other_start) >= period:
                return True
            low = math.floor((start - other_end) / period)
            high = math.ceil((end - other_start) / period)
            for turn in range(low, high + 1):
                shift = turn * period
                if other_start + shift <= end and start <= other_end + shift:
                    return True
    return False


def node_nets(path):
    """Net of every node name that is not of the form NET:INDEX, from the CONN sections, and the
    name map."""
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "*NAME_MAP":
                section = keyword
                continue
            if section == "*NAME_MAP" and keyword.startswith("*") and keyword[1:].isdigit() and len(words) == 2:
                names[keyword] = words[1]
                continue
            if keyword == "*D_NET":
                net = words[1]
                section = keyword
                continue
            if keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
                continue
            if keyword == "*END":
                net = None
                section = None
                continue
            if section == "*CONN" and keyword in ("*I", "*P") and net is not None:
                nets[words[1]] = net
    return names, nets


def scale(path, outputs, fill, windows, periods):
    """Writes each output: (file, fill late, other late or None for the window rule, early or late).

    Returns statistics of the couplings, by net."""
    names, pin_nets = node_nets(path)

    def real(name):
        return names.get(name, name).replace("\\", "")

    def is_fill(name):
        return name == fill or name.startswith(fill + "_")

    def net_of(node):
        if node in pin_nets:
            return pin_nets[node]
        if ":" in node:
            return node.rsplit(":", 1)[0]
        return node

    targets = [(open(file, "w"), rule) for file, rule in outputs]
    totals = {}
    coupling = {}
    to_fill = {}
    in_bound = {}
    out_of_bound = 0.0
    unknown = set()
    section = None
    net = None
    skip = False
    dropped = False
    body = []
    design = None
    pairs = {}

    def emit(text):
        for target, _ in targets:
            target.write(text)

    try:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                words = line.split()
                where = f"{path}:{number}"
                if not words:
                    if net is None and not dropped:
                        emit(line)
                    continue
                dropped = False
                keyword = words[0]

                # Header, name map and ports
                if keyword in HEADER:
                    if keyword == "*DESIGN":
                        design = words[1].strip('"')
                    emit(line)
                    continue
                if keyword in ("*NAME_MAP", "*PORTS"):
                    section = keyword
                    emit(line)
                    continue
                if section == "*NAME_MAP" and keyword.startswith("*") and keyword[1:].isdigit() and len(words) == 2:
                    emit(line)
                    continue
                if section == "*PORTS" and len(words) == 2:
                    if not is_fill(real(keyword)):
                        emit(line)
                    continue

                # Nets
                if keyword == "*D_NET" and len(words) == 3:
                    section = "*D_NET"
                    net = words[1]
                    skip = is_fill(real(net))
                    body = [[] for _ in targets]
                    total = float(words[2])
                    sums = [total for _ in targets]
                    continue
                if net is None:
                    raise CheckError(f"{where}: line not understood: {line.strip()}")
                if keyword in ("*CONN", "*CAP", "*RES"):
                    section = keyword
                    for lines in body:
                        lines.append(line)
                    continue
                if keyword == "*END":
                    name = real(net)
                    if not skip:
                        totals[name] = total
                        for index, (target, _) in enumerate(targets):
                            lines = body[index]
                            target.write(f"*D_NET {net} {sums[index]:.6g}\n")
                            target.writelines(lines)
                            target.write(line)
                    net = None
                    section = None
                    dropped = skip
                    continue
                if section == "*CAP" and len(words) == 4:
                    value = float(words[3])
                    other = net_of(words[2])
                    other_name = real(other)
                    name = real(net)
                    if not skip:
                        coupling[name] = coupling.get(name, 0.0) + value
                        aggressor_fill = is_fill(other_name)
                        if aggressor_fill:
                            to_fill[name] = to_fill.get(name, 0.0) + value
                            switching = True
                        elif windows is None:
                            switching = True
                        else:
                            if name not in windows:
                                unknown.add(name)
                            if other_name not in windows:
                                unknown.add(other_name)
                            pair = (name, other_name)
                            if pair not in pairs:
                                pairs[pair] = overlap(windows.get(name), windows.get(other_name), periods)
                            switching = pairs[pair]
                        if switching:
                            in_bound[name] = in_bound.get(name, 0.0) + value
                        else:
                            out_of_bound += value
                        for index, (_, rule) in enumerate(targets):
                            fill_factor, other_factor = rule
                            factor = fill_factor if aggressor_fill else (other_factor if switching else 1.0)
                            sums[index] += (factor - 1.0) * value
                            body[index].append(f"{words[0]} {words[1]} {words[2]} {value * factor:.6g}\n")
                    continue
                if section in ("*CONN", "*CAP", "*RES") and len(words) in (2, 3, 4, 5, 6, 7):
                    if not skip:
                        for lines in body:
                            lines.append(line)
                    continue
                raise CheckError(f"{where}: line not understood: {line.strip()}")
    finally:
        for target, _ in targets:
            target.close()
    if net is not None:
        raise CheckError(f"{path}: ends inside a net")
    if not to_fill:
        raise CheckError(f"{path}: no coupling to a net named {fill} or {fill}_N")
    return design, totals, coupling, to_fill, in_bound, out_of_bound, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("coupled", help="SPEF of the level with the chip's wires as nets and every coupling kept")
    parser.add_argument("--fill", default="coupling_fill", help="name of the chip's wire nets, each with _N")
    parser.add_argument("--grounded", help="SPEF with every coupling as ground capacitance, once")
    parser.add_argument("--m7-late", help="SPEF with the coupling to the chip's wires counted twice")
    parser.add_argument("--m7-early", help="SPEF with the coupling to the chip's wires counted as zero")
    parser.add_argument("--late", help="SPEF with every coupling that may switch with its net counted twice")
    parser.add_argument("--early", help="SPEF with every coupling that may switch with its net counted as zero")
    parser.add_argument("--windows", help="switching windows of the nets; without them every coupling may switch")
    parser.add_argument("--nets", help="file that gets each net's total, coupling, coupling to the chip's wires "
                        "and coupling within the bound, in fF")
    options = parser.parse_args()

    try:
        outputs = []
        for file, rule in ((options.grounded, (1.0, 1.0)), (options.m7_late, (2.0, 1.0)),
                           (options.m7_early, (0.0, 1.0)), (options.late, (2.0, 2.0)),
                           (options.early, (0.0, 0.0))):
            if file:
                outputs.append((file, rule))
        if not outputs:
            raise CheckError("no output named")
        windows, periods = read_windows(options.windows) if options.windows else (None, None)
        design, totals, coupling, to_fill, in_bound, out_of_bound, unknown = scale(
            options.coupled, outputs, options.fill, windows, periods)
        if unknown:
            raise CheckError(f"{len(unknown)} nets have no switching window, such as {sorted(unknown)[0]}")
        total = sum(totals.values())
        coupled = sum(coupling.values())
        bound = sum(in_bound.values())
        print(f"bounds: {design}, {len(totals)} nets of {total:.3f} pF, {coupled:.3f} pF of it coupling, "
              f"{sum(to_fill.values()):.3f} pF to the chip's wires")
        if windows is not None:
            print(f"bounds: windows keep {bound:.3f} pF of coupling in the bound and take {out_of_bound:.3f} pF out")
        if options.nets:
            with open(options.nets, "w") as handle:
                for name in sorted(totals, key=lambda name: coupling.get(name, 0.0) / totals[name] if totals[name] else 0,
                                   reverse=True):
                    handle.write(f"{name} {totals[name] * 1e3:.4f} {coupling.get(name, 0.0) * 1e3:.4f} "
                                 f"{to_fill.get(name, 0.0) * 1e3:.4f} {in_bound.get(name, 0.0) * 1e3:.4f}\n")
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"bounds: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
