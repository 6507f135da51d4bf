#!/usr/bin/env python3
"""Compare the pins of two DEF files: names, layers, shapes, places and orientations."""

import argparse
import re
import sys


def pins(path):
    with open(path) as handle:
        text = handle.read()
    start, end = text.find("\nPINS "), text.find("\nEND PINS")
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no PINS section")
    found = {}
    for entry in re.findall(r"^\s*- .*?;", text[start:end], re.S | re.M):
        name = entry.split()[1]
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not placed or not layer:
            raise ValueError(f"{path}: pin {name} has no place or no shape")
        found[name] = (placed.groups(), layer.groups())
    if not found:
        raise ValueError(f"{path}: no pins")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()
    try:
        reference, candidate = pins(arguments.reference), pins(arguments.candidate)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    faults = [f"pin {name}: missing" for name in reference if name not in candidate]
    faults += [f"pin {name}: not in the reference" for name in candidate if name not in reference]
    faults += [f"pin {name}: {reference[name]} in the reference, {candidate[name]} here"
               for name in reference if name in candidate and reference[name] != candidate[name]]
    for fault in faults:
        print(fault)
    print(f"{'FAIL' if faults else 'PASS'} {len(reference)} pins, {len(faults)} differences")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
