#!/usr/bin/env python3
"""Counts the nets whose routed wiring differs between two DEF files of one design.

A net counts as changed when the set of its routing statements (the parts of its ROUTED
entry between NEW keywords) differs; nets only in one file count as added or removed. With
--touched, the changed nets are split into those on the list and the others, and --bins
gives, for the others, where their changed statements start, in bins of the given size (um).
"""

import argparse
import collections
import re
import sys

STATEMENT = re.compile(r"(M\d+)\s*(?:TAPER\s*)?\(\s*(\d+)\s+(\d+)")


def routed_nets(path):
    """Net name -> frozenset of its routing statements, from the NETS section."""
    nets = {}
    name = None
    parts = []
    inside = False
    seen_end = False

    def close():
        text = " ".join(parts)
        start = text.find("+ ROUTED")
        routed = text[start:] if start >= 0 else ""
        pieces = re.split(r"\+ ROUTED|\bNEW\b", routed)
        nets[name] = frozenset(p.strip().rstrip(";").strip() for p in pieces if p.strip().rstrip(";").strip())

    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                seen_end = True
                break
            text = line.strip()
            if text.startswith("- "):
                if name is not None:
                    close()
                name = text.split()[1]
                parts = []
                continue
            if name is None:
                raise SystemExit(f"{path}: routing text before the first net: {text[:60]}")
            parts.append(text)
    if not inside or not seen_end:
        raise SystemExit(f"{path}: no complete NETS section")
    if name is not None:
        close()
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("changed", help="DEF of the changed layout")
    parser.add_argument("--touched", help="file of net names that the change was meant to touch")
    parser.add_argument("--bins", type=float, default=0.0, help="bin size in um for the locations")
    parser.add_argument("--units", type=float, default=1000.0, help="DEF units per um")
    parser.add_argument("--list", help="file to which the changed nets are written")
    args = parser.parse_args()

    start = routed_nets(args.start)
    changed = routed_nets(args.changed)
    common = start.keys() & changed.keys()
    differ = sorted(name for name in common if start[name] != changed[name])
    added = len(changed.keys() - start.keys())
    removed = len(start.keys() - changed.keys())
    print(f"nets: start {len(start)}, changed layout {len(changed)}")
    print(f"routing changed: {len(differ)}, added: {added}, removed: {removed}, "
          f"all three: {len(differ) + added + removed}")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("".join(name + "\n" for name in differ))
    if args.touched:
        with open(args.touched) as handle:
            touched = set(handle.read().split())
        others = [name for name in differ if name not in touched]
        print(f"changed nets on the touched list: {len(differ) - len(others)}, others: {len(others)}")
        if args.bins > 0:
            size = args.bins * args.units
            xs = collections.Counter()
            ys = collections.Counter()
            for name in others:
                for statement in start[name] ^ changed[name]:
                    match = STATEMENT.match(statement)
                    if not match:
                        raise SystemExit(f"unparsed routing statement of {name}: {statement[:60]}")
                    xs[int(int(match.group(2)) // size * args.bins)] += 1
                    ys[int(int(match.group(3)) // size * args.bins)] += 1
            print("changed statements of the others by x (um): "
                  + " ".join(f"{key}:{value}" for key, value in sorted(xs.items())))
            print("changed statements of the others by y (um): "
                  + " ".join(f"{key}:{value}" for key, value in sorted(ys.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
