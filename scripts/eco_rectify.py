#!/usr/bin/env python3
"""Find rectification points for a functional change of a routed netlist, and write them as edits.

Both netlists are simulated with the same random values as in eco_cones.py. A rectification
point is a net of the routed netlist which, replaced by a net of the patched netlist, gives
every changed register input, macro input and output port the patched value and leaves every
other one as it was. Points are chosen greedily, the one that mends the most inputs first. Each
gets a copy of its patched net's cone, back to nets whose simulated values equal a routed
net's outside the points' fan-out, and its loads move to the copy. Inputs that no point mends
get their cones copied as eco_cones.py does. The edited netlist is simulated again, and the
script fails unless every input then matches the patched netlist.
"""

import argparse
import json
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import (FUNCTIONS, Netlist, odb_name, prepare_functions, read_liberty,  # noqa: E402
                       tcl_quote)


# Shared sources, drawn exactly as eco_cones.py draws them, then blocks of patterns around each
# counterexample of an earlier edit, with its leaves held and every other source random
def make_sources(patterns, seed, counterexamples=(), block=256):
    base, cache = make_random_sources(patterns, seed)
    if not counterexamples:
        return base, cache, patterns
    extra = random.Random(seed + 1)
    held = {}
    for position, leaves in enumerate(counterexamples):
        for key, value in leaves.items():
            held.setdefault(key, {})[position] = value
    total = patterns + block * len(counterexamples)
    combined = {}

    def sources(key):
        if key not in combined:
            value = base(key)
            short = key[:2]
            for position in range(len(counterexamples)):
                if position in held.get(short, {}):
                    bits = (1 << block) - 1 if held[short][position] else 0
                else:
                    bits = extra.getrandbits(block)
                value |= bits << (patterns + block * position)
            combined[key] = value
        return combined[key]

    return sources, combined, total


def read_counterexample(path):
    leaves = {}
    with open(path) as source:
        for line in source:
            line = line.split("#", 1)[0].split()
            if not line:
                continue
            if len(line) != 3 or line[0] not in ("state", "port") or line[2] not in ("0", "1"):
                sys.exit(f"eco_rectify: {path}: can't read {' '.join(line)}")
            leaves[(line[0], line[1])] = int(line[2])
    if not leaves:
        sys.exit(f"eco_rectify: {path} holds no leaves")
    return leaves


def make_random_sources(patterns, seed):
    half = patterns // 2
    eighth = half // 4
    half_mask = (1 << half) - 1
    generator = random.Random(seed)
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

    return sources, cache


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


def input_nets(netlist, name):
    master, pins = netlist.instances[name]
    cell = netlist.cells[master]
    return [bits[0] for pin, bits in pins.items() if cell["pins"][pin][0] != "output"]


def fan_in(netlist, nets):
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in netlist.driver:
            continue
        name = netlist.driver[net][0]
        if netlist.is_state(name):
            continue
        stack.extend(input_nets(netlist, name))
    return seen


def fan_out(netlist, nets):
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        for name, pin, _ in netlist.loads.get(net, []):
            if netlist.is_state(name):
                continue
            master, pins = netlist.instances[name]
            for out_pin, bits in pins.items():
                if netlist.cells[master]["pins"][out_pin][0] == "output" and bits[0] not in seen:
                    seen.add(bits[0])
                    stack.append(bits[0])
    return seen


class Order:
    """Combinational nets of a netlist in evaluation order."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.rank = {}
        order = []
        for net in netlist.driver:
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current in self.rank:
                    continue
                name = netlist.driver.get(current, (None,))[0]
                if name is None or netlist.is_state(name):
                    self.rank[current] = -1
                    continue
                if expanded:
                    self.rank[current] = len(order)
                    order.append(current)
                    continue
                stack.append((current, True))
                for other in input_nets(netlist, name):
                    if other not in self.rank:
                        stack.append((other, False))
        self.order = order

    def evaluate(self, values, overrides, mask):
        """Values of the overridden nets' fan-out with the overrides applied."""
        changed = dict(overrides)
        targets = sorted(fan_out(self.netlist, overrides), key=lambda net: self.rank.get(net, -1))
        for net in targets:
            if net in overrides:
                continue
            name, pin, _ = self.netlist.driver[net]
            master, pins = self.netlist.instances[name]
            names, code = FUNCTIONS[(master, pin)]
            scope = {}
            for input_pin in names:
                source = pins[input_pin][0]
                scope[input_pin] = changed[source] if source in changed else values[source]
            scope["MASK"] = mask
            scope["ZERO"] = 0
            changed[net] = eval(code, {}, scope) & mask
        return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="edits, as odb commands")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--patterns", type=int, default=131072)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--prefix", default="eco12")
    parser.add_argument("--max-cells", type=int, help="fail if the edit copies more cells")
    parser.add_argument("--counterexample", nargs="*", default=[],
                        help="leaves of an input that an earlier edit got wrong, one 'state|port NAME 0|1' a line")
    args = parser.parse_args()

    wanted = set()
    for path in (args.routed, args.patched):
        with open(path) as source:
            wanted.update(re.findall(r"^\s*([A-Za-z_]\w*ASAP7\w*|fakeram\w*)\s+\\?\S+\s*\(", source.read(), re.M))
    cells = read_liberty(args.liberty, wanted)
    prepare_functions(cells)
    missing = sorted(master for master in wanted if master not in cells and not master.startswith(("FILLER", "TAPCELL", "DECAP")))
    if missing:
        sys.exit(f"eco_rectify: no Liberty for {' '.join(missing)}")

    routed = Netlist(args.routed, cells)
    patched = Netlist(args.patched, cells)
    counterexamples = [read_counterexample(path) for path in args.counterexample]
    sources, cache, args.patterns = make_sources(args.patterns, args.seed, counterexamples)
    mask = (1 << args.patterns) - 1
    for bit in patched.ports.get("scan_en", ("input", ["scan_en"]))[1]:
        cache[("port", bit)] = 0
    routed_values = routed.simulate(sources, mask)
    patched_values = patched.simulate(sources, mask)

    routed_sinks = sinks(routed)
    patched_sinks = sinks(patched)
    new_states = sorted({key[0] for key in patched_sinks if key[0] != "port" and key[0] not in routed.instances})
    if new_states:
        sys.exit(f"eco_rectify: the patch adds registers ({len(new_states)}); use eco_cones.py")

    def routed_key(key):
        name, pin, _ = key
        if name != "port" and routed.instances.get(name, ("", {}))[0].startswith("SDFH") and pin == "D":
            return (name, "D", 0)
        return key

    compared = {}
    for key in patched_sinks:
        if key[1] in ("SE", "SI"):
            continue
        if routed_key(key) not in routed_sinks:
            sys.exit(f"eco_rectify: {key[0]}/{key[1]} is in the patched netlist only")
        compared[key] = routed_sinks[routed_key(key)]
    changed = sorted(key for key, net in compared.items()
                     if routed_values[net] != patched_values[patched_sinks[key]])
    if any(key[1] == "CLK" for key in changed):
        sys.exit("eco_rectify: a clock input changed")
    print(f"eco_rectify: {len(changed)} inputs changed", flush=True)

    difference = 0
    for key in changed:
        difference |= routed_values[compared[key]] ^ patched_values[patched_sinks[key]]

    # Candidate points and replacements, inside the cones of the changed inputs
    # Sorted, since the order breaks ties between equal candidates and a set's order changes from
    # one run to the next
    routed_cone = sorted(net for net in fan_in(routed, [compared[key] for key in changed])
                         if net in routed.driver and not routed.is_state(routed.driver[net][0]))
    patched_cone = sorted(net for net in fan_in(patched, [patched_sinks[key] for key in changed])
                          if not net.startswith("1'b"))
    print(f"eco_rectify: {len(routed_cone)} candidate points, {len(patched_cone)} candidate nets", flush=True)

    order = Order(routed)
    sink_nets = defaultdict(list)
    for key, net in compared.items():
        sink_nets[net].append(key)

    def outcome(overrides, values):
        changed_values = order.evaluate(values, overrides, mask)
        mended = 0
        broken = 0
        for net, value in changed_values.items():
            for key in sink_nets.get(net, []):
                wanted_value = patched_values[patched_sinks[key]]
                if value == wanted_value and values[net] != wanted_value:
                    mended += 1
                elif value != wanted_value and values[net] == wanted_value:
                    broken += 1
        return mended, broken, changed_values

    pairs = []
    by_difference = defaultdict(list)
    for net in patched_cone:
        by_difference[patched_values[net]].append(net)
    for point in routed_cone:
        value = routed_values[point]
        for candidate_value, nets in by_difference.items():
            delta = value ^ candidate_value
            if delta and not delta & ~difference:
                pairs.append((point, nets[0]))
    print(f"eco_rectify: {len(pairs)} pairs within the changed patterns", flush=True)

    values = dict(routed_values)
    chosen = []
    remaining = set(changed)
    while remaining and pairs:
        best = None
        for point, replacement in pairs:
            if any(point == taken for taken, _ in chosen):
                continue
            mended, broken, _ = outcome({point: patched_values[replacement]}, values)
            if broken or not mended:
                continue
            rank = (mended, -len(routed.loads.get(point, [])))
            if best is None or rank > best[0]:
                best = (rank, point, replacement)
        if best is None:
            break
        _, point, replacement = best
        _, _, changed_values = outcome({point: patched_values[replacement]}, values)
        values.update(changed_values)
        chosen.append((point, replacement))
        remaining = {key for key in remaining if values[compared[key]] != patched_values[patched_sinks[key]]}
        print(f"eco_rectify: point {point} from {replacement}, {len(remaining)} inputs left", flush=True)

    # Routed nets that the points change can't be reused by value
    moved = fan_out(routed, [point for point, _ in chosen]) | {point for point, _ in chosen}

    def usable(value):
        ones = bin(value).count("1")
        return 64 <= ones <= args.patterns - 64

    by_value = {}
    for buffers in (False, True):
        for net, value in routed_values.items():
            if net not in routed.driver or net in moved or not usable(value):
                continue
            master = routed.instances[routed.driver[net][0]][0]
            if master.startswith(("BUF", "HB")) == buffers:
                by_value.setdefault(value, net)
    for port, (kind, bits) in routed.ports.items():
        if kind == "input":
            for bit in bits:
                by_value[routed_values[bit]] = bit

    created = {}
    mapped = {}
    new_nets = []
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}_{counter[0]}"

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
            sys.exit(f"eco_rectify: patched net {net} has no driver and no match")
        name, pin, _ = patched.driver[net]
        if patched.is_state(name):
            sys.exit(f"eco_rectify: {name} drives {net}, which matches no routed net")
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

    # Loads of each point move to the copy of its replacement
    edits = []
    old_nets = []
    for point, replacement in chosen:
        target = map_net(replacement)
        old_nets.append(point)
        for name, pin, index in sorted(routed.loads.get(point, [])):
            edits.append({"sink": name, "pin": pin, "index": index, "net": target, "point": point})
        for port, (kind, bits) in routed.ports.items():
            if kind == "output" and point in bits:
                sys.exit(f"eco_rectify: point {point} drives port {port}")

    # Inputs that no point mends get their cones
    for key in sorted(remaining):
        name, pin, index = routed_key(key)
        if name == "port":
            sys.exit(f"eco_rectify: output port {pin} is not mended by a point")
        edits.append({"sink": name, "pin": pin, "index": index, "net": map_net(patched_sinks[key]), "point": None})

    if args.max_cells is not None and len(created) > args.max_cells:
        sys.exit(f"eco_rectify: {len(created)} cells copied, more than {args.max_cells}")

    # The edited netlist, simulated again
    instances = {name: (master, {pin: list(bits) for pin, bits in pins.items()})
                 for name, (master, pins) in routed.instances.items()}
    for copy in created.values():
        instances[copy["name"]] = (copy["master"], {pin: [net] for pin, net in copy["pins"].items()})
    for edit in edits:
        instances[edit["sink"]][1][edit["pin"]][edit["index"]] = edit["net"]
    edited = Netlist.__new__(Netlist)
    edited.ports, edited.instances, edited.cells = routed.ports, instances, cells
    edited.driver = {}
    edited.loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, bits in pins.items():
            direction = cell["pins"].get(pin, ("input", None))[0]
            for index, net in enumerate(bits):
                if direction == "output":
                    edited.driver[net] = (name, pin, index)
                else:
                    edited.loads[net].append((name, pin, index))
    edited_values = edited.simulate(sources, mask)
    edited_sinks = sinks(edited)
    wrong = [key for key in compared if edited_values[edited_sinks[routed_key(key)]] != patched_values[patched_sinks[key]]]
    if wrong:
        sys.exit(f"eco_rectify: {len(wrong)} inputs differ after the edits, first {wrong[0]}")

    summary = {
        "patterns": args.patterns,
        "changed_inputs": len(changed),
        "points": [{"net": point, "replacement": replacement, "loads": len(routed.loads.get(point, []))}
                   for point, replacement in chosen],
        "inputs_left_to_cones": len(remaining),
        "loads_moved": sum(1 for edit in edits if edit["point"]),
        "cells_copied": len(created),
        "cells_by_master": {master: sum(1 for copy in created.values() if copy["master"] == master)
                            for master in sorted({copy["master"] for copy in created.values()})},
        "inputs_after_edits_differing": 0,
    }
    for path in (args.summary, args.tcl):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(args.summary, "w") as out:
        json.dump({"summary": summary, "cells": list(created.values()), "edits": edits, "nets": new_nets,
                   "old_nets": old_nets}, out, indent=1)

    lines = ["# generated by scripts/eco_rectify.py; do not edit", "eco_begin"]
    for net in new_nets:
        lines.append(f"eco_net {net}")
    for copy in created.values():
        connections = " ".join(f"{pin} {tcl_quote(odb_name(net) if not net.startswith(args.prefix) else net)}"
                               for pin, net in copy["pins"].items())
        lines.append(f"eco_cell {copy['name']} {copy['master']} {connections}")
    for edit in edits:
        net = edit["net"]
        lines.append(f"eco_connect {tcl_quote(odb_name(edit['sink']))} {edit['pin']} {edit['index']} "
                     f"{tcl_quote(odb_name(net) if not net.startswith(args.prefix) else net)}")
    # A point that keeps a load keeps its driver, and its wires lose the moved pins.
    for point in old_nets:
        lines.append(f"lappend ::touched {tcl_quote(odb_name(point))}")
    lines.append("eco_end")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(json.dumps(summary, indent=1))


if __name__ == "__main__":
    main()
