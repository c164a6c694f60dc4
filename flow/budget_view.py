#!/usr/bin/env python3
"""Budget view of a partition: its timing view with the port budgets added.

The partition is signed off alone with each port given a share of the period outside
it, counted from the mean clock arrival at its registers (its constraints' port
budgets). Repair at the level above, on the plain view, sees only what the partition
leaves at a pin and may spend all of it. This view adds to every data input a setup
check, and to every output a clock-to-output arc, that hold the level above to the
budgets:

  setup at an input     period - setup uncertainty - mean - input budget
  clock to an output    period + mean - setup uncertainty - output budget

where mean is the mean clock arrival at the partition's registers from its clock pin,
as the abstract stage measured it on the routed partition. That mean depends on the
clock's slew at the pin, which the level above sets, so the abstract gives it for an
ideal edge and for the slew of the partition's port model, and each direction takes
the stricter: the lower for inputs, the higher for outputs. Scan ports take the scan
budget. Each new group comes beside the view's own: the timer takes the later of two
arcs and the stricter of two checks for setup, and the earlier arc for hold, so hold
stays the partition's own.

Usage: budget_view.py VIEW.lib MEAN_FILE CONSTRAINTS.sdc OUT.lib
MEAN_FILE holds 'mean_clock_arrival_ps LOW HIGH'.
The budgets, period and setup uncertainty are read from the partition's constraints
(set input_budget, output_budget, scan_budget; create_clock -period; set_clock_uncertainty
-setup). The script fails on a view or constraint it cannot read.
"""
import re
import sys


def fail(message):
    sys.exit(f"budget_view: {message}")


def block_end(text, start):
    """Index just past the brace that closes the group whose '{' is at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def groups(text, head):
    """(start, end) of every group that begins with the pattern head, in order."""
    found = []
    for match in re.finditer(head, text):
        found.append((match.start(), block_end(text, match.end() - 1)))
    return found


def scalar_tables(group, names, value):
    """The group with each named table made a scalar of the given value."""
    out = group
    for name in names:
        pattern = re.compile(r"\b%s\s*\(\s*\w+\s*\)\s*\{" % name)
        match = pattern.search(out)
        if not match:
            fail(f"no {name} table in a timing group")
        end = block_end(out, match.end() - 1)
        out = out[:match.start()] + f'{name}(scalar) {{\n          values("{value:.2f}");\n        }}' + out[end:]
    return out


def read_constraints(path):
    text = open(path).read()
    values = {}
    for name in ("input_budget", "output_budget", "scan_budget"):
        match = re.search(r"^set %s ([0-9.]+)\s*$" % name, text, re.M)
        if not match:
            fail(f"{path}: no 'set {name}'")
        values[name] = float(match.group(1))
    match = re.search(r"^create_clock .*-period ([0-9.]+)", text, re.M)
    if not match:
        fail(f"{path}: no clock period")
    values["period"] = float(match.group(1))
    match = re.search(r"^set_clock_uncertainty -setup ([0-9.]+)", text, re.M)
    if not match:
        fail(f"{path}: no setup uncertainty")
    values["uncertainty"] = float(match.group(1))
    return values


def main():
    if len(sys.argv) != 5:
        fail("usage: budget_view.py VIEW.lib MEAN_FILE CONSTRAINTS.sdc OUT.lib")
    view_path, mean_path, sdc_path, out_path = sys.argv[1:]
    text = open(view_path).read()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        fail(f"{view_path}: time unit is not 1ps")
    mean_text = open(mean_path).read().split()
    if len(mean_text) != 3 or mean_text[0] != "mean_clock_arrival_ps":
        fail(f"{mean_path}: expected 'mean_clock_arrival_ps LOW HIGH'")
    low, high = float(mean_text[1]), float(mean_text[2])
    if not 0.0 < low <= high < 1000.0:
        fail(f"{mean_path}: mean clock arrivals {low} and {high} ps out of range or order")
    sdc = read_constraints(sdc_path)
    period, uncertainty = sdc["period"], sdc["uncertainty"]

    pieces = []
    position = 0
    inputs = outputs = 0
    for start, end in groups(text, r'\bpin\("([^"]+)"\)\s*\{'):
        pin = re.match(r'pin\("([^"]+)"\)', text[start:]).group(1)
        body = text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if not direction:
            fail(f"pin {pin} has no direction")
        scan = pin.startswith("scan_")
        timings = groups(body, r"\btiming\(\)\s*\{")
        added = None
        if direction.group(1) == "input" and "clock : true" not in body:
            setups = [body[s:e] for s, e in timings if re.search(r"timing_type\s*:\s*setup_rising", body[s:e])]
            if setups:
                budget = sdc["scan_budget"] if scan else sdc["input_budget"]
                value = period - uncertainty - low - budget
                added = scalar_tables(setups[0], ("rise_constraint", "fall_constraint"), value)
                inputs += 1
        elif direction.group(1) == "output":
            arcs = [body[s:e] for s, e in timings if re.search(r"timing_type\s*:\s*rising_edge", body[s:e])]
            if arcs:
                budget = sdc["scan_budget"] if scan else sdc["output_budget"]
                value = period + high - uncertainty - budget
                added = scalar_tables(arcs[0], ("cell_rise", "cell_fall"), value)
                outputs += 1
        if added is None:
            continue
        added = re.sub(r'\n\s*sdf_cond\s*:[^;]*;', "", added)
        last = timings[-1][1]
        pieces.append(text[position:start + last])
        pieces.append("\n      " + added)
        position = start + last
    pieces.append(text[position:])
    if not inputs or not outputs:
        fail(f"{view_path}: found {inputs} timed inputs and {outputs} timed outputs")
    out = "".join(pieces)
    out = re.sub(r"library\s*\(\s*(\w+)\s*\)", r"library (\1_budget)", out, count=1)
    with open(out_path, "w") as handle:
        handle.write(f"/* Budget view written by flow/budget_view.py from {view_path}: mean clock arrival "
                     f"{low:.1f} ps for inputs and {high:.1f} ps for outputs, period {period:g} ps, setup uncertainty {uncertainty:g} ps, budgets "
                     f"{sdc['input_budget']:g}/{sdc['output_budget']:g}/{sdc['scan_budget']:g} ps. */\n")
        handle.write(out)
    print(f"budget_view: {out_path}: {inputs} inputs, {outputs} outputs, mean {low:.1f} and {high:.1f} ps")


if __name__ == "__main__":
    main()
