#!/usr/bin/env python3
"""Find what a functional change adds to a routed netlist, and write it as edits.

Both netlists are simulated with the same random values on every register, macro output and
input port, which match by name. A register, clock gate, macro input or output port whose
input differs is changed. The fan-in cone of each changed input is copied from the patched
netlist, back to register outputs, ports and nets whose simulated values equal a routed net's,
which are reused. The edits go out as a Tcl file of odb commands, and a summary as JSON.
"""

import argparse
import gzip
import json
import os
import random
import re
import sys
from collections import defaultdict


# Liberty: pin directions and functions of the cells in use
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = cell_body(text, match.end())
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = cell_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                bus_body = cell_body(body, bus.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                pins[bus.group(1)] = (direction.group(1) if direction else "input", None)
            sequential = bool(re.search(r"\n\s*(ff|latch|ff_bank|latch_bank)\s*\(", body)) or \
                "clock_gating_integrated_cell" in body or "memory" in body
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def cell_body(text, start):
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_open != -1 and next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return text[start:position - 1]


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", expression))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK", "ZERO"})
    code = compile(expression, "<function>", "eval")
    return names, code


# Verilog: ports, bus widths and cell instances of a flat netlist
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_verilog(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header_end = text.index(";")
    widths = {}
    directions = {}
    for kind, msb, lsb, names in re.findall(
            r"\b(input|output|wire|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text[header_end:]):
        for name in names.split(","):
            name = clean(name)
            if not name:
                continue
            if msb:
                widths[name] = (int(msb), int(lsb))
            if kind != "wire":
                directions[name] = kind
    instances = {}
    body = text[header_end + 1:]
    statement = re.compile(r"\s*([A-Za-z_]\w*)\s+(" + IDENTIFIER + r")\s*\((.*?)\)\s*;", re.S)
    position = 0
    for chunk in re.finditer(r"[^;]*;", body):
        piece = chunk.group(0)
        found = statement.match(piece)
        if not found or found.group(1) in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        master, name, connections = found.group(1), clean(found.group(2)), found.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = expand(expression, widths)
        instances[name] = (master, pins)
        position = chunk.end()
    ports = {}
    for name, kind in directions.items():
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            bits = [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        else:
            bits = [name]
        ports[name] = (kind, bits)
    return ports, instances


def expand(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'b([01]+)", expression)
    if constant:
        return ["1'b" + bit for bit in constant.group(2)]
    select = re.fullmatch(r"(" + IDENTIFIER + r")\s*\[(\d+)\]", expression)
    if select:
        return [f"{clean(select.group(1))}[{select.group(2)}]"]
    name = clean(expression)
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    if current.strip():
        parts.append(current)
    return parts


# Simulation of one netlist with the shared random values
class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_verilog(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, bits in pins.items():
                direction = cell["pins"].get(pin, ("input", None))[0]
                for index, net in enumerate(bits):
                    if direction == "output":
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads[net].append((name, pin, index))

    def is_state(self, name):
        master = self.instances[name][0]
        cell = self.cells.get(master)
        return cell is None or cell["sequential"] or master not in FUNCTIONS_OK

    def simulate(self, sources, mask):
        values = {"1'b0": 0, "1'b1": mask}
        for port, (kind, bits) in self.ports.items():
            if kind == "input":
                for bit in bits:
                    values[bit] = sources(("port", bit))
        for name, (master, pins) in self.instances.items():
            if self.is_state(name) and master in self.cells:
                for pin, bits in pins.items():
                    direction, function = self.cells[master]["pins"].get(pin, ("input", None))
                    if direction != "output":
                        continue
                    for index, net in enumerate(bits):
                        values[net] = sources(("state", name, pin if len(bits) == 1 else f"{pin}[{index}]"))

        def evaluate(net, stack):
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in self.driver:
                    raise SystemExit(f"eco_cones: net {current} has no driver")
                name, pin, _ = self.driver[current]
                master, pins = self.instances[name]
                names, code = FUNCTIONS[(master, pin)]
                pending = [pins[input_pin][0] for input_pin in names if pins[input_pin][0] not in values]
                if pending:
                    stack.extend(pending)
                    continue
                scope = {input_pin: values[pins[input_pin][0]] for input_pin in names}
                scope["MASK"] = mask
                scope["ZERO"] = 0
                values[current] = eval(code, {}, scope) & mask
                stack.pop()
            return values[net]

        for net in list(self.driver):
            evaluate(net, [net])
        self.values = values
        return values


FUNCTIONS = {}
FUNCTIONS_OK = set()


def prepare_functions(cells):
    for master, cell in cells.items():
        if cell["sequential"]:
            continue
        complete = True
        for pin, (direction, function) in cell["pins"].items():
            if direction == "output":
                if not function:
                    complete = False
                    continue
                FUNCTIONS[(master, pin)] = compile_function(function)
        if complete:
            FUNCTIONS_OK.add(master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="edits, as odb commands")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--patterns", type=int, default=131072)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--prefix", default="eco11")
    args = parser.parse_args()

    wanted = set()
    for path in (args.routed, args.patched):
        with open(path) as source:
            wanted.update(re.findall(r"^\s*([A-Za-z_]\w*ASAP7\w*|fakeram\w*)\s+\\?\S+\s*\(", source.read(), re.M))
    cells = read_liberty(args.liberty, wanted)
    prepare_functions(cells)
    missing = sorted(master for master in wanted if master not in cells and not master.startswith(("FILLER", "TAPCELL", "DECAP")))
    if missing:
        sys.exit(f"eco_cones: no Liberty for {' '.join(missing)}")

    routed = Netlist(args.routed, cells)
    patched = Netlist(args.patched, cells)

    # Shared sources. In the first half of the patterns every bit is drawn alone, at a bias of
    # 1/2, 1/8 or 7/8. In the second half the bits of one bus take a common form in each
    # pattern (all 0, all 1, sparse, dense or random), so that decodes of whole fields, such
    # as one register offset or one state, are hit often enough to tell rare differences.
    mask = (1 << args.patterns) - 1
    half = args.patterns // 2
    eighth = half // 4
    generator = random.Random(args.seed)
    cache = {}
    forms = {}

    def draw(count):
        return generator.getrandbits(count)

    def bus_form(group):
        if group not in forms:
            select = [draw(half) for _ in range(3)]
            zero = ~select[0] & ~select[1] & half_mask
            ones = select[0] & ~select[1] & ~select[2]
            sparse = select[0] & ~select[1] & select[2]
            dense = ~select[0] & select[1] & half_mask
            forms[group] = (zero, ones, sparse, dense)
        return forms[group]

    half_mask = (1 << half) - 1

    def sources(key):
        if key not in cache:
            single = 0
            for bias in range(4):
                value = draw(eighth)
                if bias == 2:
                    value &= draw(eighth) & draw(eighth)
                elif bias == 3:
                    value |= draw(eighth) | draw(eighth)
                single |= value << (bias * eighth)
            name = key[1]
            group = (key[0], re.sub(r"\[\d+\]", "", name.split("$")[0]), key[2] if len(key) > 2 else "")
            zero, ones, sparse, dense = bus_form(group)
            uniform = half_mask & ~(zero | ones | sparse | dense)
            structured = ones | (sparse & draw(half) & draw(half) & draw(half)) \
                | (dense & (draw(half) | draw(half) | draw(half))) | (uniform & draw(half))
            cache[key] = single | (structured << half)
        return cache[key]

    def hold_scan(netlist):
        for bit in netlist.ports.get("scan_en", ("input", ["scan_en"]))[1]:
            cache[("port", bit)] = 0

    hold_scan(patched)
    routed_values = routed.simulate(sources, mask)
    patched_values = patched.simulate(sources, mask)

    # Sinks to compare: inputs of state elements and output ports
    def sinks(netlist):
        found = {}
        for name, (master, pins) in netlist.instances.items():
            if not netlist.is_state(name):
                continue
            for pin, bits in pins.items():
                direction = netlist.cells.get(master, {"pins": {}})["pins"].get(pin, ("input", None))[0]
                if direction == "output":
                    continue
                for index, net in enumerate(bits):
                    found[(name, pin, index)] = net
        for port, (kind, port_bits) in netlist.ports.items():
            if kind == "output" and not port.startswith("scan_out"):
                for bit in port_bits:
                    found[("port", bit, 0)] = bit
        return found

    routed_sinks = sinks(routed)
    patched_sinks = sinks(patched)
    scan_pins = {"SE", "SI"}

    def same(routed_key, patched_key):
        return routed_values[routed_sinks[routed_key]] == patched_values[patched_sinks[patched_key]]

    new_states = sorted({key[0] for key in patched_sinks if key[0] != "port" and key[0] not in routed.instances})
    removed_states = sorted({key[0] for key in routed_sinks if key[0] != "port" and key[0] not in patched.instances
                             and routed.is_state(key[0]) and routed.instances[key[0]][0] in cells
                             and cells[routed.instances[key[0]][0]]["sequential"]})
    changed = []
    for key, net in sorted(patched_sinks.items()):
        name, pin, _ = key
        if name in new_states:
            if pin not in ("CLK",):
                changed.append(key)
            continue
        routed_key = key
        if name != "port" and routed.instances.get(name, ("", {}))[0].startswith("SDFH") and pin == "D":
            routed_key = (name, "D", 0)
        if routed_key not in routed_sinks:
            if pin in scan_pins:
                continue
            sys.exit(f"eco_cones: {name}/{pin} is in the patched netlist only")
        if not same(routed_key, key):
            if pin == "CLK":
                sys.exit(f"eco_cones: the clock of {name} changed")
            changed.append(key)

    # Routed nets by value, for reuse; constant and rarely toggling nets are not matched
    def usable(value):
        ones = bin(value).count("1")
        return 64 <= ones <= args.patterns - 64

    by_value = {}
    for buffers in (False, True):
        for net, value in routed_values.items():
            if net not in routed.driver or not usable(value):
                continue
            master = routed.instances[routed.driver[net][0]][0]
            if master.startswith(("BUF", "HB")) == buffers:
                by_value.setdefault(value, net)
    for port, (kind, bits) in routed.ports.items():
        if kind == "input":
            for bit in bits:
                by_value[routed_values[bit]] = bit

    # Cone copy
    created = {}
    mapped = {}
    new_nets = []
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

    flop_outputs = {}
    for name in new_states:
        master, pins = patched.instances[name]
        for pin, bits in pins.items():
            if cells[master]["pins"][pin][0] == "output":
                output_net = new_name("net")
                new_nets.append(output_net)
                flop_outputs.setdefault(name, {})[pin] = output_net
                mapped[bits[0]] = output_net

    def map_net(net):
        if net in mapped:
            return mapped[net]
        if net in ("1'b0", "1'b1"):
            mapped[net] = net
            return net
        value = patched_values[net]
        if value in by_value:
            mapped[net] = by_value[value]
            return mapped[net]
        if net not in patched.driver:
            sys.exit(f"eco_cones: patched net {net} has no driver and no match")
        name, pin, _ = patched.driver[net]
        if patched.is_state(name):
            sys.exit(f"eco_cones: {name} drives {net}, which matches no routed net")
        master, pins = patched.instances[name]
        copy = created.get(name)
        if copy is None:
            copy = {"name": new_name("cell"), "master": master, "source": name, "pins": {}}
            created[name] = copy
            for output_pin, bits in pins.items():
                if cells[master]["pins"][output_pin][0] == "output":
                    output_net = new_name("net")
                    new_nets.append(output_net)
                    copy["pins"][output_pin] = output_net
                    mapped[bits[0]] = output_net
            for input_pin, bits in pins.items():
                if cells[master]["pins"][input_pin][0] != "output":
                    copy["pins"][input_pin] = map_net(bits[0])
        return mapped[net]

    edits = []
    for key in changed:
        name, pin, index = key
        net = patched_sinks[key]
        edits.append({"sink": name, "pin": pin, "index": index, "net": map_net(net),
                      "new": name in new_states})

    flops = []
    for name in new_states:
        master, pins = patched.instances[name]
        flops.append({"name": name, "master": master, "outputs": flop_outputs.get(name, {}),
                      "clock": pins["CLK"][0]})

    # Fan-in cones of the changed inputs back to state elements and ports, in either netlist:
    # the patch's synthesized size, and what the sweep can take out at most
    def cone_size(netlist, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net not in netlist.driver:
                continue
            name = netlist.driver[net][0]
            if name in seen or netlist.is_state(name):
                continue
            seen.add(name)
            master, pins = netlist.instances[name]
            stack.extend(bits[0] for pin, bits in pins.items() if cells[master]["pins"][pin][0] != "output")
        return len(seen)

    old_sinks = [routed_sinks[key] for key in changed if key[0] not in new_states and key in routed_sinks]
    summary_cones = {"patched_cone_cells": cone_size(patched, [patched_sinks[key] for key in changed]),
                     "routed_cone_cells": cone_size(routed, old_sinks)}

    summary = {
        **summary_cones,
        "patterns": args.patterns,
        "new_registers": new_states,
        "removed_registers": removed_states,
        "changed_sinks": [f"{name}/{pin}" + (f"[{index}]" if index else "") for name, pin, index in changed
                          if name not in new_states],
        "cells_copied": len(created),
        "cells_by_master": dict(sorted(defaultdict(int, {m: sum(1 for c in created.values() if c["master"] == m)
                                                          for m in {c["master"] for c in created.values()}}).items())),
        "nets_reused": sum(1 for net, target in mapped.items() if not target.startswith(args.prefix)),
    }
    for path in (args.summary, args.tcl):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(args.summary, "w") as out:
        json.dump({"summary": summary, "cells": list(created.values()), "flops": flops, "edits": edits,
                   "nets": new_nets}, out, indent=1)
    write_tcl(args.tcl, created, flops, edits, new_nets, args.prefix)
    print(json.dumps(summary, indent=1))


def odb_name(name):
    if re.fullmatch(r"[\w$]+\[\d+\]", name) and not name.startswith("\\"):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_quote(text):
    return "{" + text + "}"


def write_tcl(path, created, flops, edits, new_nets, prefix):
    lines = ["# generated by scripts/eco_cones.py; do not edit"]
    lines.append(f"eco_begin")
    for net in new_nets:
        lines.append(f"eco_net {net}")
    for flop in flops:
        lines.append(f"eco_flop {tcl_quote(odb_name(flop['name']))} {flop['master']} "
                     f"{tcl_quote(odb_name(flop['clock']))} " +
                     " ".join(f"{pin} {tcl_quote(odb_name(net))}" for pin, net in flop["outputs"].items()))
    for cell in created.values():
        connections = " ".join(f"{pin} {tcl_quote(odb_name(net) if not net.startswith(prefix) else net)}"
                               for pin, net in cell["pins"].items())
        lines.append(f"eco_cell {cell['name']} {cell['master']} {connections}")
    for edit in edits:
        lines.append(f"eco_connect {tcl_quote(odb_name(edit['sink']))} {edit['pin']} {edit['index']} "
                     f"{tcl_quote(odb_name(edit['net']) if not edit['net'].startswith(prefix) else edit['net'])}")
    lines.append("eco_end")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
