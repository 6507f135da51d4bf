#!/usr/bin/env python3
"""Four-state reset simulation of the RTL: no port but the data outputs stays unknown after reset."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

HOLD_CYCLES = 4
CHECK_CYCLES = 64

# Control inputs rest at their idle values, and every other input is driven unknown.
IDLE = {"s_axis_tvalid": "1'b0", "m_axis_tready": "1'b0", "hsel": "1'b0", "htrans": "2'b00",
        "hready": "1'b1", "scan_en": "1'b0"}


def read_ports(path, top):
    with open(path) as source:
        text = source.read()
    header = re.search(rf"\bmodule\s+{re.escape(top)}\b\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"FAIL reset: no module {top} in {path}")
    ports = []
    for line in header.group(2).splitlines():
        line = re.sub(r"//.*", "", line).strip()
        if not line:
            continue
        match = re.match(r"(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)\s*,?$", line)
        if not match:
            sys.exit(f"FAIL reset: unparsed port line '{line}' in {path}")
        ports.append(match.groups())
    return ports


def write_bench(path, top, ports, clocks, resets, data_outputs):
    checked = [name for direction, _, name in ports if direction == "output" and name not in data_outputs]
    lines = ["`timescale 1ns/1ps", "module reset_x_tb;"]
    for direction, width, name in ports:
        width = width or ""
        if name in clocks or name in resets:
            value = "1'b0"
        elif direction == "input":
            value = IDLE.get(name, "'x")
        else:
            lines.append(f"  wire {width} {name};")
            continue
        lines.append(f"  logic {width} {name} = {value};")
    lines += [
        f"  bit [{len(checked) - 1}:0] unknown;",
        "  int samples;",
        "  int released;",
        "",
        f"  {top} dut (.*);",
        "",
    ]

    # Clocks start apart, since they are asynchronous.
    for offset, (name, period) in enumerate(clocks.items()):
        lines.append(f"  initial begin #{0.37 * offset:.2f}; forever #{period / 2:.4f} {name} = ~{name}; end")
    for name, clock in resets.items():
        lines.append(f"  initial begin repeat ({HOLD_CYCLES}) @(posedge {clock}); #0.05 {name} = 1'b1; released++; end")

    lines += ["", "  task automatic check;", "    samples++;"]
    for index, name in enumerate(checked):
        lines += [
            f"    if ($isunknown({name}) && !unknown[{index}]) begin",
            f"      unknown[{index}] = 1'b1;",
            f'      $display("RESET {name} unknown at %0.3f ns: %b", $realtime, {name});',
            "    end",
        ]
    lines += ["  endtask", ""]
    for name in clocks:
        lines.append(f"  always @(negedge {name}) if (released == {len(resets)}) check();")
    slowest = max(clocks, key=clocks.get)
    lines += [
        "",
        "  initial begin",
        f"    wait (released == {len(resets)});",
        "    check();",
        f"    repeat ({CHECK_CYCLES}) @(posedge {slowest});",
        f'    $display("RESET checked %0d samples of {len(checked)} ports", samples);',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    return checked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--models", nargs="*", default=[], help="models of kit cells and macros")
    parser.add_argument("--patch", help="a change applied to a copy of the RTL first")
    parser.add_argument("--resets", nargs="+", default=["core_rst_n=core_clk", "hresetn=hclk"],
                        help="each reset with the clock that it is held against")
    parser.add_argument("--data-outputs", nargs="*", default=["m_axis_tdata", "hrdata"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="command that takes a file list, the top and a log")
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    top = design["top"]
    files = list(design["files"])
    os.makedirs(args.out, exist_ok=True)
    if args.patch:
        copy = os.path.join(args.out, "rtl")
        shutil.rmtree(copy, ignore_errors=True)
        os.makedirs(copy)
        for name in files:
            shutil.copy(name, copy)
        if subprocess.run(["patch", "-s", "-d", copy, "-p1", "-i", os.path.abspath(args.patch)]).returncode:
            sys.exit(f"FAIL reset: {args.patch} does not apply")
        files = [os.path.join(copy, os.path.basename(name)) for name in files]

    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    resets = dict(pair.split("=") for pair in args.resets)
    listed = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets") or []]
    if sorted(listed) != sorted(resets) or not set(resets.values()) <= set(clocks):
        sys.exit(f"FAIL reset: resets {args.resets} do not match {args.design}")
    top_file = next((name for name in files if os.path.basename(name) == f"{top}.sv"), None)
    if top_file is None:
        sys.exit(f"FAIL reset: no {top}.sv among the design's files")
    ports = read_ports(top_file, top)
    missing = [name for name in list(clocks) + list(resets) + args.data_outputs
               if name not in [port for _, _, port in ports]]
    if missing:
        sys.exit(f"FAIL reset: {top} has no port {', '.join(missing)}")

    bench = os.path.join(args.out, "reset_x_tb.sv")
    checked = write_bench(bench, top, ports, clocks, resets, args.data_outputs)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(args.models + files + [bench]) + "\n")
    log = os.path.join(args.out, "simulation.log")
    result = subprocess.run(args.simulate.split() + [file_list, "reset_x_tb", log])

    # Verdict
    with open(log) as source:
        text = source.read()
    unknown = re.findall(r"^RESET (\w+) unknown at ([\d.]+) ns", text, re.M)
    summary = re.search(r"^RESET checked (\d+) samples", text, re.M)
    failures = [f"{name} unknown at {time} ns" for name, time in unknown]
    if not summary or int(summary.group(1)) == 0:
        failures.append(f"the simulation did not finish its samples, see {log}")
    if result.returncode:
        failures.append(f"the simulator exited with {result.returncode}, see {log}")
    for failure in failures:
        print(failure)
    samples = summary.group(1) if summary else 0
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} reset: {len(unknown)} of {len(checked)} output ports unknown after reset, "
          f"{samples} samples over {CHECK_CYCLES} cycles of the slowest clock from the release")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
