"""Wiring of the touched nets from the router's DEF, spliced into the patched DEF."""

import argparse
import re
import sys

WIRING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class DefError(Exception):
    pass


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise DefError(f"{path}: no NETS section")
    nets = {}
    order = []
    block = []
    for line in text[start.end():end.start()].splitlines(keepends=True):
        block.append(line)
        if line.rstrip().endswith(";"):
            joined = "".join(block)
            name = joined.split()[1]
            if name in nets:
                raise DefError(f"{path}: net {name} twice")
            nets[name] = joined
            order.append(name)
            block = []
    if block:
        raise DefError(f"{path}: unterminated net at the end of NETS")
    return {
        "head": text[:start.start()],
        "count": text[start.start():start.end()],
        "tail": text[end.start():],
        "nets": nets,
        "order": order,
    }


def section(text, name):
    found = re.search(rf"^{name} .*?^END {name}\n", text, re.M | re.S)
    return found.group(0) if found else ""


def split_block(block):
    """Connections and attributes, then the wiring without the closing semicolon."""
    body = block.rstrip()
    if not body.endswith(";"):
        raise DefError(f"net block does not end in ';': {body[:80]}")
    body = body[:-1].rstrip()
    found = WIRING.search(body)
    if not found:
        return body, ""
    # Wiring runs to the end of the block: write_def puts nothing after it.
    line_start = body.rfind("\n", 0, found.start()) + 1
    if body[line_start:found.start()].strip():
        return body[:found.start()].rstrip(), body[found.start():]
    return body[:line_start].rstrip("\n"), body[line_start:]


def pins(header):
    return sorted(PIN.findall(header))


def splice(patched, routed, touched):
    nets = dict(patched["nets"])
    for name in touched:
        header, wiring = split_block(patched["nets"][name])
        routed_header, routed_wiring = split_block(routed["nets"][name])
        if pins(header) != pins(routed_header):
            raise DefError(f"{name}: the router's copy has other connections")
        if len(pins(header)) > 1 and not routed_wiring:
            raise DefError(f"{name}: no wiring in the router's DEF")
        if wiring:
            print(f"splice: {name} had wiring in the patched DEF, replaced")
        if routed_wiring.startswith("+"):
            routed_wiring = "      " + routed_wiring
        nets[name] = header + ("\n" + routed_wiring if routed_wiring else "") + " ;\n"
    return nets


def write_def(path, design, nets):
    with open(path, "w") as handle:
        handle.write(design["head"])
        handle.write(design["count"])
        for name in design["order"]:
            handle.write(nets[name])
        handle.write(design["tail"])


def compare(patched, result, touched):
    """Faults of the result against the patched DEF, outside the touched nets' wiring."""
    faults = []
    if patched["head"] != result["head"]:
        faults.append("text ahead of NETS differs")
    if patched["tail"] != result["tail"]:
        faults.append("text after NETS differs")
    if patched["count"] != result["count"]:
        faults.append("net count differs")
    if patched["order"] != result["order"]:
        missing = set(patched["order"]) ^ set(result["order"])
        faults.append(f"net list differs ({len(missing)} nets in one only)" if missing else "net order differs")
    held = 0
    for name in patched["order"]:
        if name not in result["nets"]:
            continue
        if name in touched:
            if split_block(patched["nets"][name])[0] != split_block(result["nets"][name])[0]:
                faults.append(f"touched net {name}: connections differ")
        else:
            held += 1
            if patched["nets"][name] != result["nets"][name]:
                faults.append(f"held net {name}: wiring differs")
    return held, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="patched DEF, touched nets without wiring")
    parser.add_argument("nets", help="touched nets, one DEF name a line")
    parser.add_argument("output", help="DEF that is written, or compared with --check")
    parser.add_argument("--routed", help="DEF written by the router's session")
    parser.add_argument("--check", action="store_true", help="compare OUTPUT with PATCHED only")
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    try:
        patched = read_def(arguments.patched)
        unknown = [name for name in touched if name not in patched["nets"]]
        if unknown:
            raise DefError(f"not in {arguments.patched}: {' '.join(unknown)}")

        if not arguments.check:
            routed = read_def(arguments.routed)
            if section(routed["head"], "VIAS") != section(patched["head"], "VIAS"):
                raise DefError("the router's DEF defines other vias")
            missing = [name for name in touched if name not in routed["nets"]]
            if missing:
                raise DefError(f"not in the router's DEF: {' '.join(missing)}")
            write_def(arguments.output, patched, splice(patched, routed, touched))

        # The written file is read back, so that the comparison sees what lands on disk.
        held, faults = compare(patched, read_def(arguments.output), set(touched))
    except DefError as error:
        print(f"splice: ERROR {error}", file=sys.stderr)
        return 1
    for fault in faults[:20]:
        print(f"splice: ERROR {fault}", file=sys.stderr)
    if faults:
        print(f"splice: FAIL {len(faults)} differences outside the touched nets' wiring", file=sys.stderr)
        return 1
    print(f"splice: {len(touched)} touched nets, {held} held nets identical, rest of the DEF identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
