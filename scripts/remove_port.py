#!/usr/bin/env python3
"""Copy a flat structural netlist without one output port of its top module."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("port")
    parser.add_argument("output")
    parser.add_argument("--keep-as-wire", action="store_true",
                        help="keep the port's drivers, with the port made an internal wire")
    args = parser.parse_args()

    port = re.escape(args.port)
    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module header")
    ports = [name.strip() for name in header.group(1).split(",")]
    if args.port not in ports:
        sys.exit(f"{args.netlist}: no port {args.port}")
    kept = ",\n    ".join(name for name in ports if name != args.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    if args.keep_as_wire:
        text, declarations = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{port}\s*;)", r"\1wire\2", text, flags=re.M)
        if declarations != 1:
            sys.exit(f"{args.netlist}: {declarations} declarations of {args.port}")
        with open(args.output, "w") as target:
            target.write(text)
        return

    text, declarations = re.subn(rf"^\s*output\s+(\[[^\]]*\]\s*)?{port}\s*;\n", "", text, flags=re.M)
    text, assigns = re.subn(rf"^\s*assign\s+{port}(\[\d+\])?\s*=.*;\n", "", text, flags=re.M)
    if declarations != 1:
        sys.exit(f"{args.netlist}: {declarations} declarations of {args.port}")
    if re.search(rf"[(\s]{port}(\[\d+\])?[\s)]", text):
        sys.exit(f"{args.netlist}: {args.port} is still used after removing {assigns} assigns")

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
