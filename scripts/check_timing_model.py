#!/usr/bin/env python3
"""Compare a timing model of the block with flat timing of its netlist and SPEF."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

ARC = re.compile(r"arc (\S+) (\S+) (\S+) (rise|fall) (-?\d+\.\d+)")
END = re.compile(r"end (\d+)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", re.M)


def write_wrapper(netlist, top, path):
    with open(netlist) as source:
        text = source.read()
    module = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"FAIL timing model check: no module {top} in {netlist}")
    declarations = []
    names = []
    for direction, width, listed in PORT.findall(module.group(1)):
        for name in listed.split(","):
            names.append(name.strip())
            declarations.append(f"  {direction} {width.strip() + ' ' if width else ''}{name.strip()};")
    if not names:
        sys.exit(f"FAIL timing model check: module {top} in {netlist} declares no ports")
    with open(path, "w") as out:
        out.write(f"module {top}_model ({', '.join(names)});\n")
        out.write("\n".join(declarations) + "\n")
        out.write(f"  {top} block ({', '.join(f'.{name}({name})' for name in names)});\n")
        out.write("endmodule\n")


def read_arcs(path, problems):
    arcs = {}
    if not os.path.exists(path):
        problems.append(f"no arcs: {path} was not written")
        return arcs
    with open(path) as source:
        lines = source.read().splitlines()
    ended = None
    for number, line in enumerate(lines, 1):
        arc = ARC.fullmatch(line)
        end = END.fullmatch(line)
        if arc and ended is None:
            key = arc.group(1, 2, 3, 4)
            if key in arcs:
                problems.append(f"unparsed: {path}:{number}: {' '.join(key)} appears twice")
            arcs[key] = float(arc.group(5))
        elif end and ended is None:
            ended = int(end.group(1))
        else:
            problems.append(f"unparsed: {path}:{number}: {line}")
    if ended is None:
        problems.append(f"unparsed: {path} stops before its end line")
    elif ended != len(arcs):
        problems.append(f"unparsed: {path} ends with {ended} arcs but holds {len(arcs)}")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True, choices=["slow", "fast"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps, either way")
    parser.add_argument("--pessimism", nargs="*", default=[], metavar="CLOCK=PS",
                        help="a larger bound for a check or output arc of CLOCK on which the model is pessimistic")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    label = os.path.splitext(os.path.basename(args.model))[0]
    wrapper = os.path.join(args.out, "wrapper.v")
    write_wrapper(args.netlist, args.top, wrapper)

    # Both sides at once
    sessions = {}
    for side in ("flat", "model"):
        env = dict(os.environ, TIMING_SIDE=side, TIMING_CORNER=args.corner, SIGNOFF_MODE=args.mode,
                   TIMING_SDC=" ".join(args.sdc), TIMING_TOP=args.top, TIMING_NETLIST=args.netlist,
                   TIMING_SPEF=args.spef, TIMING_MODEL=args.model, TIMING_WRAPPER=wrapper,
                   TIMING_WORK=args.out, TIMING_ARCS=os.path.join(args.out, f"{side}.arcs"))
        log = open(os.path.join(args.out, f"{side}.log"), "w")
        command = ["sta", "-no_init", "-exit", "scripts/check_timing_model.tcl"]
        sessions[side] = (subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT), log)

    problems = []
    arcs = {}
    for side, (session, log) in sessions.items():
        status = session.wait()
        log.close()
        with open(log.name) as source:
            errors = [line for line in source if line.startswith("Error")]
        if status or errors:
            problems.append(f"{side} session failed (exit {status}): {errors[0].strip() if errors else log.name}")
        arcs[side] = read_arcs(os.path.join(args.out, f"{side}.arcs"), problems)

    flat, model = arcs["flat"], arcs["model"]
    if problems:
        flat, model = {}, {}
    elif not flat and not model:
        problems.append("no arcs on either side")
    for side, have, lack in (("model", flat, model), ("flat timing", model, flat)):
        for key in sorted(set(have) - set(lack)):
            problems.append(f"missing in the {side}: {' '.join(key)}")

    # Largest difference in each class of arc. The checks and the outputs are compared in
    # slack, so a positive difference is a model that is optimistic. The insertion is
    # compared in latency.
    pessimism = {}
    for item in args.pessimism:
        clock, _, bound = item.partition("=")
        try:
            pessimism[clock] = float(bound)
        except ValueError:
            sys.exit(f"FAIL timing model check: --pessimism {item} is not CLOCK=PS")
    largest = {}
    counts = defaultdict(int)
    over = []
    table = open(os.path.join(args.out, "differences.csv"), "w")
    table.write("class,clock,port,transition,model_ps,flat_ps,difference_ps\n")
    for key in sorted(set(flat) & set(model)):
        difference = model[key] - flat[key]
        table.write(f"{','.join(key)},{model[key]:.3f},{flat[key]:.3f},{difference:.3f}\n")
        group = key[:2]
        counts[group] += 1
        if group not in largest or abs(difference) > abs(largest[group][0]):
            largest[group] = (difference, key)
        bound = args.tolerance
        if difference < 0 and not key[0].startswith("insertion"):
            bound = pessimism.get(key[1], args.tolerance)
        if abs(difference) > bound:
            over.append((abs(difference), key, model[key], flat[key], difference))
    table.close()
    over.sort(key=lambda item: (-item[0], item[1]))

    for problem in problems:
        print(problem)
    for _, key, model_value, flat_value, difference in over:
        print(f"over tolerance: {' '.join(key)}: model {model_value:.3f} ps, flat {flat_value:.3f} ps, "
              f"difference {difference:+.3f} ps")

    with open(os.path.join(args.out, "summary.csv"), "w") as out:
        out.write("class,clock,arcs,largest_ps,port,transition\n")
        print(f"{label}: model less flat, {args.corner} corner, {args.mode} mode")
        print(f"  {'class':<16} {'clock':<9} {'arcs':>5} {'largest (ps)':>13}  at")
        for group in sorted(largest):
            difference, key = largest[group]
            out.write(f"{group[0]},{group[1]},{counts[group]},{difference:.3f},{key[2]},{key[3]}\n")
            print(f"  {group[0]:<16} {group[1]:<9} {counts[group]:>5} {difference:>+13.3f}  {key[2]} {key[3]}")
    compared = sum(counts.values())
    if problems or over:
        print(f"FAIL {label}: {len(over)} of {compared} arcs over their bound, {len(problems)} other faults")
        sys.exit(1)
    bounds = ", ".join(f"{clock} {bound} ps" for clock, bound in sorted(pessimism.items()))
    print(f"PASS {label}: {compared} arcs within {args.tolerance} ps of flat timing"
          + (f", or pessimistic within {bounds}" if bounds else ""))


if __name__ == "__main__":
    main()
