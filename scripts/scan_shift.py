#!/usr/bin/env python3
"""Shift a known pattern through every scan chain of a netlist in the simulator."""

import argparse
import os
import random
import re
import subprocess
import sys

EXTRA_BITS = 128


def read_outputs(lef_paths):
    outputs = {}
    for path in lef_paths:
        master = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs[master] = set()
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[:2] == ["DIRECTION", "OUTPUT"] and master and pin:
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path, top):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"FAIL scan shift: no module {top} in {path}")
    ports = {}
    instances = {}
    aliases = {}
    for statement in module.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not match:
                sys.exit(f"FAIL scan shift: unparsed port declaration '{statement}'")
            direction, _, high, low, name = match.groups()
            ports[name] = (direction, int(high) if high else None, int(low) if low else None)
        elif words[0] == "wire":
            continue
        elif words[0] == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                sys.exit(f"FAIL scan shift: unparsed assignment '{statement}'")
            aliases[clean(match.group(1))] = clean(match.group(2))
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                sys.exit(f"FAIL scan shift: unparsed statement '{statement[:80]}'")
            master, name, body = match.group(1), clean(match.group(2)), match.group(3)
            pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^(){}]*)\)", body)}
            instances[name] = (master, pins)
    return ports, instances, aliases


def find_drivers(instances, outputs):
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in outputs:
            sys.exit(f"FAIL scan shift: no LEF for {master}")
        for pin, net in pins.items():
            if pin in outputs[master] and net:
                drivers[net] = (name, pin)
    return drivers


def trace_chain(index, ports, instances, aliases, drivers):
    """Members from scan_out back to scan_in, and the inversions on the way."""
    net = f"scan_out[{index}]"
    members = []
    inversions = 0
    seen = set()
    while True:
        while net in aliases:
            net = aliases[net]
        if net == f"scan_in[{index}]":
            break
        # A routed netlist drives the output port itself from its port buffer
        at_start = net == f"scan_out[{index}]" and not members and not seen
        if not at_start and (net in ports or re.sub(r"\[\d+\]$", "", net) in ports):
            raise ValueError(f"reaches port {net} instead of scan_in[{index}]")
        if net not in drivers:
            raise ValueError(f"net {net} has no driver")
        name, pin = drivers[net]
        if name in seen:
            raise ValueError(f"meets {name} twice")
        seen.add(name)
        master, pins = instances[name]
        if "SI" in pins:
            members.append(name)
            inversions += pin == "QN"
            net = pins["SI"]
        elif set(pins) == {"A", "Y"} and re.match(r"(BUF|HB|INV|CKINVDC)", master):
            inversions += master.startswith(("INV", "CKINVDC"))
            net = pins["A"]
        else:
            raise ValueError(f"passes through {master} {name}")
    if not members:
        raise ValueError("holds no flop")
    members.reverse()
    return members, inversions


def port_connections(ports, clocks):
    lines = []
    for name, (direction, high, low) in sorted(ports.items()):
        if name in clocks:
            value = "clock"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif name == "scan_en":
            value = "1'b1"
        elif direction == "output":
            value = ""
        else:
            value = "'0"
        lines.append(f"    .{name}({value})")
    return ",\n".join(lines)


def write_bench(path, top, ports, clocks, chains, patterns):
    cycles = len(patterns[0])
    count = len(chains)
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CYCLES = {cycles};",
        "  logic clock = 1'b0;",
        f"  logic [{count - 1}:0] scan_in = '0;",
        f"  wire [{count - 1}:0] scan_out;",
        f"  logic [CYCLES-1:0] pattern [{count}];",
        f"  int length [{count}];",
        f"  bit invert [{count}];",
        f"  int checked [{count}];",
        f"  int mismatches [{count}];",
        "",
        f"  {top} dut (",
        port_connections(ports, clocks),
        "  );",
        "",
        "  always #5 clock = ~clock;",
        "",
        "  initial begin",
    ]
    for index, (members, inversions) in enumerate(chains):
        bits = "".join(str(bit) for bit in reversed(patterns[index]))
        lines.append(f"    pattern[{index}] = {cycles}'b{bits};")
        lines.append(f"    length[{index}] = {len(members)};")
        lines.append(f"    invert[{index}] = {inversions % 2};")
    lines += [
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      for (int chain = 0; chain < {count}; chain++) scan_in[chain] = pattern[chain][cycle];",
        "      @(posedge clock);",
        "      #1;",
        f"      for (int chain = 0; chain < {count}; chain++) begin",
        "        if (cycle >= length[chain] - 1) begin",
        "          checked[chain]++;",
        "          if (scan_out[chain] !== (pattern[chain][cycle - length[chain] + 1] ^ invert[chain])) mismatches[chain]++;",
        "        end",
        "      end",
        "      @(negedge clock);",
        "    end",
        f"    for (int chain = 0; chain < {count}; chain++)",
        '      $display("SHIFT chain %0d checked %0d mismatches %0d", chain, checked[chain], mismatches[chain]);',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rawang_dsp")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "hclk"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="command that takes a file list, the top and a log")
    args = parser.parse_args()

    outputs = read_outputs(args.lef)
    ports, instances, aliases = read_netlist(args.netlist, args.top)
    drivers = find_drivers(instances, outputs)
    if "scan_out" not in ports or "scan_in" not in ports or "scan_en" not in ports:
        sys.exit("FAIL scan shift: the netlist has no scan_in, scan_out or scan_en port")
    direction, high, low = ports["scan_out"]
    count = abs(high - low) + 1

    # Chains from the netlist itself
    chains = []
    failures = []
    for index in range(count):
        try:
            chains.append(trace_chain(index, ports, instances, aliases, drivers))
        except ValueError as error:
            failures.append(f"chain {index} {error}")
            chains.append(([], 0))
    if failures:
        for failure in failures:
            print(failure)
        sys.exit(f"FAIL scan shift on {os.path.basename(args.netlist)}: {len(failures)} chains do not trace")
    chained = {member for members, _ in chains for member in members}
    unchained = [name for name, (_, pins) in instances.items() if "SI" in pins and name not in chained]
    for index, (members, inversions) in enumerate(chains):
        print(f"chain {index} length {len(members)} inversions {inversions} first {members[0]} last {members[-1]}")

    # Kit models carry the regular-Vt names, and every Vt shares the function.
    os.makedirs(args.out, exist_ok=True)
    netlist = os.path.join(args.out, "netlist.v")
    with open(args.netlist) as source, open(netlist, "w") as copy:
        copy.write(re.sub(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", source.read()))

    # Random pattern with a fixed seed, so that a shorter or longer chain cannot match
    generator = random.Random(2024)
    cycles = max(len(members) for members, _ in chains) + EXTRA_BITS
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    write_bench(bench, args.top, ports, args.clocks, chains, patterns)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as files:
        files.write("\n".join(args.models + [netlist, bench]) + "\n")

    log = os.path.join(args.out, "simulation.log")
    result = subprocess.run(args.simulate.split() + [file_list, "scan_shift_tb", log])
    with open(log) as source:
        results = {int(chain): (int(checked), int(wrong)) for chain, checked, wrong in
                   re.findall(r"^SHIFT chain (\d+) checked (\d+) mismatches (\d+)", source.read(), re.M)}

    # Verdict
    for index, (members, _) in enumerate(chains):
        if index not in results:
            failures.append(f"chain {index} was not reported by the simulation")
            continue
        checked, wrong = results[index]
        print(f"chain {index}: {checked} bits checked, {wrong} wrong")
        if wrong or checked != cycles - len(members) + 1:
            failures.append(f"chain {index}: {wrong} of {checked} bits wrong")
    if result.returncode:
        failures.append(f"the simulator exited with {result.returncode}, see {log}")
    if unchained:
        failures.append(f"{len(unchained)} scan flops are in no chain, such as {unchained[0]}")
    for failure in failures:
        print(failure)
    lengths = sorted(len(members) for members, _ in chains)
    figure = (f"{count} chains of {lengths[0]} to {lengths[-1]} flops, {len(chained)} flops, "
              f"{sum(results.get(index, (0, 0))[0] for index in range(count))} bits checked")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} scan shift on {os.path.basename(args.netlist)}: {figure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
