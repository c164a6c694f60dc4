#!/usr/bin/env python3
"""Scale the coupling from a level's nets to the M7 wire nets of a SPEF, for the switching bound."""

import argparse
import math
import os
import sys


class CheckError(Exception):
    pass


HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


def net_totals(path):
    """Total capacitance of each net of a SPEF, by name."""
    if not os.path.isfile(path):
        raise CheckError(f"{path}: missing")
    names = {}
    totals = {}
    with open(path) as source:
        for line in source:
            if line.startswith("*D_NET"):
                words = line.split()
                totals[names.get(words[1], words[1])] = float(words[2])
            elif line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    if not totals:
        raise CheckError(f"{path}: no nets")
    return totals


def scale(coupled, output, fill, factor):
    """Writes the SPEF without the wire nets, each coupling of a net to a wire scaled by the factor.

    Returns the design, the original and the scaled total of every net, the coupling of each net
    to the wires and the number of wire nets."""
    if not os.path.isfile(coupled):
        raise CheckError(f"{coupled}: missing")

    def is_fill(name):
        return name == fill or name.startswith(fill + "_")

    names = {}
    fill_ids = set()
    totals = {}
    scaled = {}
    to_fill = {}
    design = None
    section = None
    net = None
    skip = False
    body = []
    with open(coupled) as source, open(output, "w") as target:
        for number, line in enumerate(source, 1):
            words = line.split()
            where = f"{coupled}:{number}"
            if words and not words[0].startswith("*") and section in ("*CAP", "*RES"):
                try:
                    int(words[0])
                    float(words[-1])
                except ValueError:
                    raise CheckError(f"{where}: line not understood: {line.strip()}") from None
            if not words:
                if not skip:
                    target.write(line)
                continue
            keyword = words[0]

            # Header and name map
            if keyword in HEADER:
                if keyword == "*DESIGN":
                    design = words[1].strip('"')
                target.write(line)
                continue
            if keyword in ("*NAME_MAP", "*PORTS"):
                section = keyword
                target.write(line)
                continue
            if section == "*NAME_MAP" and keyword.startswith("*") and keyword[1:].isdigit() and len(words) == 2:
                names[keyword] = words[1]
                if is_fill(words[1]):
                    fill_ids.add(keyword)
                target.write(line)
                continue
            if section == "*PORTS" and len(words) == 2 and not keyword.startswith("*"):
                if not is_fill(keyword):
                    target.write(line)
                continue

            # Nets
            if keyword == "*D_NET" and len(words) == 3:
                section = "*D_NET"
                net = names.get(words[1], words[1])
                skip = is_fill(net)
                body = [line]
                totals[net] = float(words[2])
                to_fill[net] = 0.0
                continue
            if section not in ("*D_NET", "*CONN", "*CAP", "*RES"):
                raise CheckError(f"{where}: line not understood: {line.strip()}")
            if keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
                body.append(line)
                continue
            if keyword == "*END":
                section = None
                if not skip:
                    if net in to_fill:
                        scaled[net] = totals[net] + (factor - 1) * to_fill[net]
                        body[0] = f"*D_NET {body[0].split()[1]} {scaled[net]:.6g}\n"
                    target.writelines(body)
                    target.write(line)
                if skip:
                    del totals[net], to_fill[net]
                body = []
                continue
            if section == "*CONN" and keyword in ("*I", "*P"):
                body.append(line)
                continue
            if section == "*RES" and len(words) == 4:
                body.append(line)
                continue
            if section == "*CAP" and len(words) == 3:
                body.append(line)
                continue
            if section == "*CAP" and len(words) == 4:
                other = words[2].split(":")[0]
                if other in fill_ids or is_fill(other):
                    value = float(words[3])
                    to_fill[net] += value
                    line = f"{words[0]} {words[1]} {words[2]} {value * factor:.6g}\n"
                body.append(line)
                continue
            raise CheckError(f"{where}: line not understood: {line.strip()}")
    if section is not None:
        raise CheckError(f"{coupled}: ends inside a net")
    if not fill_ids:
        raise CheckError(f"{coupled}: no net named {fill} or {fill}_N")
    return design, totals, scaled, to_fill, len(fill_ids)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("coupled", help="SPEF of the level with its wires as nets and every coupling kept")
    parser.add_argument("output", help="SPEF to write")
    parser.add_argument("--built", help="SPEF of the level as built, for the report")
    parser.add_argument("--grounded", help="SPEF of the level with grounded wires, which must hold the same totals")
    parser.add_argument("--fill", default="coupling_fill", help="name of the wires' net, or of each with _N")
    parser.add_argument("--factor", type=float, default=2.0)
    parser.add_argument("--nets", help="file that gets each net's coupling to the wires and its total, in fF")
    options = parser.parse_args()

    try:
        if not math.isfinite(options.factor) or options.factor < 1:
            raise CheckError(f"factor {options.factor} below 1")
        design, totals, scaled, to_fill, wires = scale(options.coupled, options.output, options.fill, options.factor)
        coupling = sum(to_fill.values())
        if coupling <= 0:
            raise CheckError(f"{options.coupled}: no coupling to the wires")
        if options.built is None or options.grounded is None:
            print(f"switching: {design}, {sum(1 for value in to_fill.values() if value > 0)} of {len(totals)} nets "
                f"couple {coupling:.3f} pF to {wires} M7 wires, counted {options.factor:g} times")
            return 0
        built = net_totals(options.built)
        grounded = net_totals(options.grounded)

        # Same layout as the grounded extraction
        # Each net must keep the capacitance that it had with grounded wires, and only its split
        # into ground and coupling may differ.
        missing = sorted(set(grounded) - set(totals))
        if missing:
            raise CheckError(f"{len(missing)} nets of the grounded SPEF are not in {options.coupled}, such as {missing[0]}")
        changed = [name for name in grounded if abs(totals[name] - grounded[name]) > 1e-9 + 1e-4 * grounded[name]]
        if changed:
            name = changed[0]
            raise CheckError(f"{len(changed)} nets differ from the grounded SPEF, such as {name} "
                             f"({totals[name]:.6g} against {grounded[name]:.6g} pF)")
        coupled_nets = sum(1 for value in to_fill.values() if value > 0)

        built_total = sum(built.get(name, 0.0) for name in grounded)
        grounded_total = sum(grounded.values())
        scaled_total = sum(scaled.values())
        print(f"switching: {design}, {coupled_nets} of {len(totals)} nets couple {coupling:.3f} pF "
            f"to {wires} M7 wires, counted {options.factor:g} times")
        print(f"switching: net capacitance {built_total:.3f} pF as built, {grounded_total:.3f} pF grounded, "
            f"{scaled_total:.3f} pF switching")

        # The wires take over part of the capacitance that the nets had to the layers above, so
        # the coupling to them exceeds what they add. The bound is therefore above the guess of
        # the built total plus twice the added capacitance.
        guess = built_total + options.factor * (grounded_total - built_total)
        print(f"switching: first-order guess {guess:.3f} pF, the coupling is {coupling / (grounded_total - built_total):.2f} "
            f"times the added capacitance")
        for name in sorted(to_fill, key=to_fill.get, reverse=True)[:10]:
            print(f"switching:   {name} {to_fill[name] * 1e3:.2f} fF to the wires of {totals[name] * 1e3:.2f} fF")
        if options.nets:
            with open(options.nets, "w") as handle:
                for name in sorted(to_fill, key=to_fill.get, reverse=True):
                    handle.write(f"{name} {to_fill[name] * 1e3:.4f} {totals[name] * 1e3:.4f}\n")
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"switching: FAIL {error}")
        status = 1
    else:
        status = 0
    sys.exit(status)


if __name__ == "__main__":
    main()
