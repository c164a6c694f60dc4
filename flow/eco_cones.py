#!/usr/bin/env python3
"""Functional patch of a routed netlist from two synthesized netlists.

No tool computes a functional ECO here, so this script does it in the usual way. Both
synthesized netlists (the one the routed design came from and the one of the patched RTL)
are read, and every net gets a signature: its value under a set of random patterns, shared
by both netlists and drawn for each register output, input port and macro output by its
name, with the set of those leaves that it depends on. Cell functions come from Liberty.
Nets with equal signatures are taken as equal functions; the equivalence proof of the
patched netlist against the patched RTL is what shows it.

An endpoint (a register, clock-gate or macro input pin, or an output port) changes when its
signature differs between the two netlists, or when its cell is new. For each changed
endpoint, the cone of the patched netlist is copied into the routed design down to the
first net whose signature the routed design already has: a register, port or macro output,
or the output of a gate of the first netlist that is still in the routed netlist. The
routed netlist (its Verilog) is read only for the names of its instances.

The result is a JSON file for the layout session, which makes the edits:
  cells      new cells: name, master, and for each pin the net it takes
  nets       for each net that the patch names, where its signal comes from in the routed
             design ("new" for the output of a new cell)
  endpoints  changed endpoints: instance or port, pin, and the net it takes
  registers  new registers (their clock and scan pins are the layout session's)
  removed    registers or macros of the first netlist that the patched one lacks
"""

import argparse
import gzip
import hashlib
import json
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB)")


def function_of(master):
    """Cell function without drive strength and threshold voltage."""
    return re.sub(r"(x[0-9p]+)?(f)?_ASAP7_75t_[A-Z]+$", "", master)


# Random patterns shared by both netlists: each leaf gets its own, seeded by its name, in
# blocks of different bias, so that rare conditions such as a counter's carry are
# exercised too.
PATTERN_BLOCKS = (0.5, 0.5, 0.5, 0.5, 0.1, 0.9, 0.03, 0.97, 0.5, 0.5, 0.25, 0.75, 0.01, 0.99, 0.5, 0.5)
BLOCK_BITS = 256
MASK = (1 << (BLOCK_BITS * len(PATTERN_BLOCKS))) - 1


def leaf_pattern(leaf):
    generator = random.Random(hashlib.sha1(leaf.encode()).hexdigest())
    value = 0
    for index, bias in enumerate(PATTERN_BLOCKS):
        block = 0
        for bit in range(BLOCK_BITS):
            if generator.random() < bias:
                block |= 1 << bit
        value |= block << (index * BLOCK_BITS)
    return value


def liberty_functions(paths):
    """Output pin functions of every cell, as Python expressions: {master: {pin: code}}."""
    result = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = cell.group(1)
            following = text.find("cell (", cell.end())
            body = text[cell.end():following if following > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                after = body[pin.end():]
                nested = re.search(r"\bpin\s*\(", after)
                scope = after[:nested.start()] if nested else after
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", scope)
                if function:
                    pins[pin.group(1)] = python_expression(function.group(1))
            result[name] = pins
    return result


def python_expression(function):
    code = function.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"([A-Za-z0-9_]+|\))\s*'", r"(~\1)", code)
    code = re.sub(r"\b1\b", "MASK", code)
    code = re.sub(r"\b0\b", "0", code)
    return compile(code.replace("MASK", str(MASK)), function, "eval")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdh][0-9a-fA-FxzXZ_]+|\d+|\S")
    for match in pattern.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Netlist:
    """A flat structural Verilog netlist: ports, and instances with named connections."""

    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}  # name -> (master, {pin: [net bits, most significant first]})
        self.read(path)

    def read(self, path):
        stream = list(tokens(open(path).read()))
        position = 0
        widths = {}

        def bits_of(name, width):
            if width is None:
                return [name]
            high, low = width
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

        while position < len(stream):
            token = stream[position]
            if token in ("input", "output", "inout", "wire"):
                kind = token
                position += 1
                width = None
                if stream[position] == "[":
                    width = (int(stream[position + 1]), int(stream[position + 3]))
                    position += 5
                names = []
                while stream[position] != ";":
                    if stream[position] != ",":
                        names.append(stream[position])
                    position += 1
                for name in names:
                    widths[name] = width
                    if kind == "input":
                        self.inputs.update(bits_of(name, width))
                    elif kind == "output":
                        self.outputs.update(bits_of(name, width))
                position += 1
                continue
            if token in ("module", "endmodule", "assign"):
                if token == "assign":
                    raise SystemExit("eco_cones: assign statements are not handled (%s)" % path)
                while position < len(stream) and stream[position] != ";" and token != "endmodule":
                    position += 1
                position += 1
                continue
            # instance: MASTER NAME ( .PIN(expr), ... ) ;
            master, name = stream[position], stream[position + 1]
            if stream[position + 2] != "(":
                raise SystemExit("eco_cones: cannot read %s near %s %s" % (path, master, name))
            position += 3
            pins = {}
            while stream[position] != ")":
                if stream[position] == ",":
                    position += 1
                    continue
                if stream[position] != ".":
                    raise SystemExit("eco_cones: unnamed connection in %s" % name)
                pin = stream[position + 1]
                position += 3  # . PIN (
                depth = 0
                expression = []
                while not (depth == 0 and stream[position] == ")"):
                    if stream[position] == "(":
                        depth += 1
                    elif stream[position] == ")":
                        depth -= 1
                    expression.append(stream[position])
                    position += 1
                position += 1
                pins[pin] = self.bits(expression, widths)
            position += 2  # ) ;
            self.instances[name] = (master, pins)

    @staticmethod
    def bits(expression, widths):
        if not expression:
            return []
        if expression[0] == "{":
            parts = [token for token in expression[1:-1] if token != ","]
            result = []
            index = 0
            while index < len(parts):
                if index + 3 < len(parts) and parts[index + 1] == "[":
                    result.append("%s[%s]" % (parts[index], parts[index + 2]))
                    index += 4
                else:
                    result.append(parts[index])
                    index += 1
            return result
        if len(expression) == 4 and expression[1] == "[":
            return ["%s[%s]" % (expression[0], expression[2])]
        if len(expression) == 1:
            name = expression[0]
            width = widths.get(name)
            if width is None:
                return [name]
            high, low = width
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        raise SystemExit("eco_cones: cannot read connection %s" % " ".join(expression))


def macro_directions(lef_paths):
    """Pin directions of macros from their LEF: {master: {pin: direction}}."""
    result = {}
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                result[macro] = {}
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                result[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1].rstrip(";").upper()
    return result


def bit_pins(pin, bits):
    """Pin names of a bus connection, most significant bit first, as the layout names them."""
    if len(bits) == 1:
        return [pin]
    return ["%s[%d]" % (pin, len(bits) - 1 - index) for index in range(len(bits))]


class Design:
    """A netlist with drivers, loads and signatures."""

    def __init__(self, netlist, directions, functions):
        self.functions = functions
        self.netlist = netlist
        self.driver = {}  # net -> (instance, pin) or ("<port>", name)
        self.loads = {}   # net -> [(instance, pin)]
        self.pins = {}    # (instance, pin) -> net
        for port in netlist.inputs:
            self.driver[port] = ("<port>", port)
        for name, (master, pins) in netlist.instances.items():
            macro = directions.get(master)
            for pin, bits in pins.items():
                for bit_pin, net in zip(bit_pins(pin, bits), bits):
                    self.pins[(name, bit_pin)] = net
                    if macro is not None:
                        output = macro.get(pin, "INPUT") == "OUTPUT"
                    else:
                        output = pin in OUTPUT_PINS
                    if output:
                        if net in self.driver:
                            raise SystemExit("eco_cones: net %s has two drivers" % net)
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append((name, bit_pin))
        self.directions = directions
        self.memo = {}

    def is_leaf(self, instance):
        master = self.netlist.instances[instance][0]
        return master in self.directions or SEQUENTIAL.match(master)

    def signature(self, net):
        """Functional signature of a net: its value under the shared random patterns and
        the set of leaves it depends on, computed without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                raise SystemExit("eco_cones: net %s has no driver" % current)
            instance, pin = driver
            if instance == "<port>" or self.is_leaf(instance):
                leaf = "port:" + pin if instance == "<port>" else "leaf:%s/%s" % (instance, pin)
                self.memo[current] = (leaf_pattern(leaf), frozenset([leaf]))
                stack.pop()
                continue
            master, pins = self.netlist.instances[instance]
            inputs = {p: bits[0] for p, bits in pins.items() if p not in OUTPUT_PINS}
            waiting = [n for n in inputs.values() if n not in self.memo]
            if waiting:
                if len(stack) > 200000:
                    raise SystemExit("eco_cones: combinational loop near %s" % current)
                stack.extend(waiting)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit("eco_cones: no Liberty function for %s/%s" % (master, pin))
            values = {p: self.memo[n][0] for p, n in inputs.items()}
            value = eval(function, {}, values) & MASK
            support = frozenset().union(*(self.memo[n][1] for n in inputs.values())) if inputs else frozenset()
            self.memo[current] = (value, support)
            stack.pop()
        value, support = self.memo[net]
        if value == 0 or value == MASK:
            support = frozenset()
        return hashlib.sha1(("%x/" % value + ",".join(sorted(support))).encode()).hexdigest()

    def endpoints(self):
        """Input pins of registers, clock gates and macros, and output ports: {key: net}."""
        result = {}
        for (instance, pin), net in self.pins.items():
            if not self.is_leaf(instance):
                continue
            master = self.netlist.instances[instance][0]
            if master in self.directions:
                if self.directions[master].get(re.sub(r"\[\d+\]$", "", pin), "INPUT") == "OUTPUT":
                    continue
            elif pin in OUTPUT_PINS:
                continue
            result[(instance, pin)] = net
        for port in self.netlist.outputs:
            result[("<port>", port)] = port
        return result


def tcl_list(items):
    words = []
    for item in items:
        if isinstance(item, (list, tuple)):
            words.append("{" + tcl_list(item) + "}")
        else:
            text = str(item)
            if "{" in text or "}" in text or "\\" in text:
                raise SystemExit("eco_cones: cannot quote %s for Tcl" % text)
            words.append("{" + text + "}")
    return " ".join(words)


def write_tcl(result, path):
    """eco_nets: {net kind first second}, eco_cells and eco_registers: {name master {pin net
    ...}}, eco_endpoints: {instance pin net}, eco_removed: names."""
    nets = []
    for net, source in sorted(result["nets"].items()):
        if "new" in source:
            nets.append((net, "new", source["new"], source["pin"]))
        elif "register" in source:
            nets.append((net, "register", source["register"], source["pin"]))
        elif "instance" in source:
            nets.append((net, "instance", source["instance"], source["pin"]))
        elif "port" in source:
            nets.append((net, "port", source["port"], ""))
        else:
            nets.append((net, "tie", source["tie"], ""))
    cells = [(cell["name"], cell["master"], [x for pin in sorted(cell["pins"]) for x in (pin, cell["pins"][pin])])
             for cell in result["cells"]]
    registers = [(cell["name"], cell["master"], [x for pin in sorted(cell["pins"]) for x in (pin, cell["pins"][pin])])
                 for cell in result["registers"]]
    endpoints = [(e["instance"], e["pin"], e["net"]) for e in result["endpoints"]]
    with open(path, "w") as stream:
        stream.write("# Written by flow/eco_cones.py\n")
        stream.write("set eco_nets {%s}\n" % tcl_list(nets))
        stream.write("set eco_cells {%s}\n" % tcl_list(cells))
        stream.write("set eco_registers {%s}\n" % tcl_list(registers))
        stream.write("set eco_endpoints {%s}\n" % tcl_list(endpoints))
        stream.write("set eco_removed {%s}\n" % tcl_list(result["removed"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="Verilog of the routed design")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of standard cells")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--out", required=True, help="JSON result")
    parser.add_argument("--tcl", help="the same as Tcl lists, for the layout session")
    args = parser.parse_args()

    directions = macro_directions(args.lef)
    functions = liberty_functions(args.liberty)
    old = Design(Netlist(args.old), directions, functions)
    new = Design(Netlist(args.new), directions, functions)
    routed_instances = set(Netlist(args.routed).instances)

    # Signatures of the first netlist that the routed design still has, with their source
    available = {}
    for net, (instance, pin) in old.driver.items():
        signature = old.signature(net)
        if instance == "<port>":
            source = {"port": pin}
        elif instance not in routed_instances:
            continue
        else:
            master = old.netlist.instances[instance][0]
            if BUFFER.match(function_of(master)) and not old.is_leaf(instance):
                continue
            source = {"instance": instance, "pin": pin}
        # a leaf or port first, then the first gate by name, so that the choice is repeatable
        rank = (0 if "port" in source or old.is_leaf(source["instance"]) else 1, json.dumps(source, sort_keys=True))
        if signature not in available or rank < available[signature][0]:
            available[signature] = (rank, source)

    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    changed = []
    for key in sorted(new_endpoints):
        instance, pin = key
        net = new_endpoints[key]
        if instance != "<port>" and instance not in old.netlist.instances:
            changed.append(key)
        elif key not in old_endpoints:
            changed.append(key)
        elif new.signature(net) != old.signature(old_endpoints[key]):
            changed.append(key)
    removed = sorted(i for i in old.netlist.instances if old.is_leaf(i) and i not in new.netlist.instances)
    new_registers = sorted(i for i in new.netlist.instances
                           if new.is_leaf(i) and i not in old.netlist.instances)

    # Cones of the changed endpoints
    cells = {}
    nets = {}
    pending = [new_endpoints[key] for key in changed]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit("eco_cones: net %s has no driver" % net)
        instance, pin = driver
        if instance != "<port>" and instance in new_registers:
            nets[net] = {"register": instance, "pin": pin}
            continue
        signature = new.signature(net)
        if signature in available:
            nets[net] = available[signature][1]
            continue
        if instance == "<port>" or new.is_leaf(instance):
            raise SystemExit("eco_cones: %s of %s is not in the routed design" % (pin, instance))
        master, pins = new.netlist.instances[instance]
        if TIE.match(master):
            nets[net] = {"tie": function_of(master)}
            continue
        nets[net] = {"new": instance, "pin": pin}
        if instance not in cells:
            cells[instance] = {"master": master,
                               "pins": {p: bits[0] for p, bits in pins.items()}}
            for p, bits in pins.items():
                if p not in OUTPUT_PINS:
                    pending.append(bits[0])

    for name in new_registers:
        master, pins = new.netlist.instances[name]
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS and bits[0] not in nets:
                nets[bits[0]] = {"register": name, "pin": pin}

    result = {
        "prefix": args.prefix,
        "cells": [{"name": args.prefix + name.strip("_"), **cells[name]}
                  for name in sorted(cells)],
        "nets": nets,
        "endpoints": [{"instance": i, "pin": p, "net": new_endpoints[(i, p)]} for i, p in changed
                      if i not in new_registers],
        "registers": [{"name": name, "master": new.netlist.instances[name][0],
                       "pins": {p: bits[0] for p, bits in new.netlist.instances[name][1].items()}}
                      for name in new_registers],
        "removed": removed,
    }
    with open(args.out, "w") as stream:
        json.dump(result, stream, indent=1, sort_keys=True)
    if args.tcl:
        write_tcl(result, args.tcl)
    print("eco_cones: %d endpoints changed (%d on new registers), %d new registers, %d new cells, "
          "%d registers or macros removed" % (
              len(changed), sum(1 for i, _ in changed if i in new_registers), len(new_registers),
              len(cells), len(removed)))
    for instance, pin in changed:
        if instance not in new_registers:
            print("eco_cones: changed %s/%s" % (instance, pin))


if __name__ == "__main__":
    sys.exit(main())
