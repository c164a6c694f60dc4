#!/usr/bin/env python3
"""Write the [frozen] table of the ECO's sign-off from the ECO stage's report."""
import argparse
import re
import sys

HEADER = '''# Written by scripts/frozen_except.py from the ECO stage's report
# ({report}); make frozen-table rewrites it.
# The ECO keeps release 1.1's routed top as it was, but for the cells listed under except.
[frozen]
start = "build/lli_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 is an ECO on the routed top of release 1.1: cells it removed, new clock sinks and the page-buffer SRAM clock cells it rewired, each group named below"
except = [
'''

GROUPS = [
    ("removed", "Removed: they drove only the read-data cones of u_registers.access_read_data that the new cones replaced"),
    ("sink", "New clock sinks: the DRAIN_STALLS counter and the drain's stall register, each on an existing core_clk leaf"),
    ("clock", "Page-buffer SRAM clock: the new row buffer, the eight SRAM clock buffers it drives, the delay buffer taken out ahead of the shards' splitter and the splitter"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("output")
    args = parser.parse_args()
    names = {kind: [] for kind, _ in GROUPS}
    for line in open(args.report):
        words = line.split()
        # names as sign-off prints them, without the escapes of the database
        words = [word.replace("\\", "") for word in words]
        if line.startswith("removed "):
            names["removed"].append(words[1])
        elif line.startswith("sink "):
            names["sink"].append(words[1])
        elif line.startswith("clock cell "):
            names["clock"].append(words[2])
    for kind, _ in GROUPS:
        if not names[kind]:
            sys.exit(f"frozen_except: no '{kind}' lines in {args.report}")
    text = HEADER.format(report=args.report)
    for kind, reason in GROUPS:
        text += f"  # {reason}\n"
        # A bus's bits go as one pattern, since brackets would read as a character class.
        patterns = sorted({re.sub(r"\[\d+\]", "*", name) for name in names[kind]})
        for pattern in patterns:
            if re.search(r'["\\]', pattern):
                sys.exit(f"frozen_except: {pattern} cannot be written")
            text += f'  "{pattern}",\n'
    text += "]\n"
    open(args.output, "w").write(text)
    print(f"frozen_except: {sum(len(set(v)) for v in names.values())} cells in {args.output}")


if __name__ == "__main__":
    main()
