#!/usr/bin/env python3
"""Copy a timing model with the hold arc of s_axis_tdata[0] to core_clk made 10 ps easier."""

import re
import sys

PIN = "s_axis_tdata[0]"
RELATED = "core_clk"
KIND = "hold_rising"
EASIER_PS = 10.0


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit("timing_model_bad: unbalanced braces")


def easier(match):
    return re.sub(r"-?[\d.]+(e-?\d+)?", lambda number: f"{float(number.group(0)) - EASIER_PS:g}", match.group(0))


def main():
    source, target = sys.argv[1:3]
    with open(source) as model:
        text = model.read()

    pin = text.find(f'pin("{PIN}")')
    if pin < 0:
        sys.exit(f"timing_model_bad: {source} has no pin {PIN}")
    pin_end = group_end(text, pin)

    arcs = []
    for timing in re.finditer(r"timing\(\) \{", text[pin:pin_end]):
        start = pin + timing.start()
        end = group_end(text, start)
        body = text[start:end]
        if f'related_pin : "{RELATED}";' in body and f"timing_type : {KIND};" in body:
            arcs.append((start, end))
    if len(arcs) != 1:
        sys.exit(f"timing_model_bad: {len(arcs)} {KIND} arcs of {PIN} to {RELATED} in {source}, not one")

    start, end = arcs[0]
    body, tables = re.subn(r"values\((.*?)\);", easier, text[start:end], flags=re.S)
    if tables != 2:
        sys.exit(f"timing_model_bad: {tables} tables in the {KIND} arc of {PIN}, not two")
    with open(target, "w") as out:
        out.write(text[:start] + body + text[end:])
    print(f"timing_model_bad: {KIND} of {PIN} to {RELATED} made {EASIER_PS:g} ps easier in {target}")


if __name__ == "__main__":
    main()
