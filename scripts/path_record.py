#!/usr/bin/env python3
"""Summarize the worst paths of a timing report, with the part of each path that dominates."""

import argparse
import re
import sys

MULTIPLIER = re.compile(r"u_mac_lane\.(partial|product)")
# A point of the path: any columns of numbers (fanout, cap, slew), then delay and time
LINE = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)*)(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])?\s*(\S+)\s+\((\S+)\)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", re.M)
PESSIMISM = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock reconvergence pessimism", re.M)


class ReportError(Exception):
    pass


def split_paths(text):
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    return [block for block in blocks if block.startswith("Startpoint: ")]


def field(block, name):
    # A long name pushes the description onto the next line.
    match = re.search(rf"(?m)^{name}: (\S+)(?:\s*\n?\s*\((.*)\))?$", block)
    if not match:
        raise ReportError(f"no {name} line in a path")
    return match.group(1), match.group(2) or ""


def clocked_by(description):
    match = re.search(r"clocked by (\S+?)\)?$", description)
    return match.group(1) if match else ""


def parse_path(block, scale):
    start, start_text = field(block, "Startpoint")
    end, end_text = field(block, "Endpoint")
    slack = SLACK.search(block)
    if not slack:
        raise ReportError(f"no slack for the path to {end}")
    arrival_part, _, required_part = block.partition("data arrival time")
    if not required_part:
        raise ReportError(f"no data arrival time for the path to {end}")

    # Launch side: from the startpoint's clock pin (or the port) to the endpoint
    points = []
    for line in arrival_part.splitlines():
        match = LINE.match(line)
        if match:
            _, increment, time, _, pin, cell = match.groups()
            points.append((float(increment) * scale, float(time) * scale, pin, cell))
    data_start = None
    for index, (_, _, pin, cell) in enumerate(points):
        if pin.rsplit("/", 1)[0] == start or (cell == "in" and pin == start):
            data_start = index
            break
    if data_start is None:
        raise ReportError(f"path to {end}: the startpoint {start} is not among its points")
    start_cell = points[data_start][3]
    launch_clock = points[data_start][1]
    port_budget = 0.0
    if start_cell == "in":
        external = re.search(r"(?m)^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]?\s*input external delay", arrival_part)
        port_budget = float(external.group(1)) * scale if external else 0.0

    # Without input pins in the report, each cell's delay holds the wire before it.
    data = points[data_start + 1:]
    instances = [pin.rsplit("/", 1)[0] for _, _, pin, _ in data]
    has_inputs = any(a == b for a, b in zip(instances, instances[1:]))
    parts = {"launch": 0.0, "logic": 0.0, "wire": 0.0 if has_inputs else None}
    for position, (increment, _, pin, cell) in enumerate(data):
        instance = instances[position]
        follows_other = position == 0 or points[data_start + position][2].rsplit("/", 1)[0] != instance
        if position == 0 and start_cell != "in":
            parts["launch"] += increment
        elif follows_other and has_inputs:
            parts["wire"] += increment
        else:
            parts["logic"] += increment

    # Capture side: the endpoint's clock pin, or the output budget
    capture_clock = None
    output_budget = 0.0
    period = 0.0
    for line in required_part.splitlines():
        edge = re.match(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+) \((rise|fall) edge\)", line)
        if edge and capture_clock is None:
            period = float(edge.group(2)) * scale
        match = LINE.match(line)
        if match and match.group(5).rsplit("/", 1)[0] == end and capture_clock is None:
            capture_clock = float(match.group(3)) * scale - period
        external = re.match(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]?\s*output external delay", line)
        if external:
            output_budget = abs(float(external.group(1))) * scale
    # With ideal clocks the capture pin is at the clock edge itself.
    if capture_clock is None and "clock network delay (ideal)" in required_part:
        capture_clock = 0.0
    if capture_clock is None and not output_budget and "output port" not in end_text and "max_delay" not in required_part \
            and "min_delay" not in required_part:
        raise ReportError(f"path to {end}: no capture clock pin in the report")

    launch_name, capture_name = clocked_by(start_text), clocked_by(end_text)
    pessimism = PESSIMISM.search(required_part)
    skew = (capture_clock - launch_clock) if capture_clock is not None and start_cell != "in" else 0.0
    if pessimism and start_cell != "in":
        skew += float(pessimism.group(1)) * scale
    if launch_name and capture_name and launch_name != capture_name:
        dominant = "crossing"
    else:
        share = {
            "SRAM clock-to-output": parts["launch"] if start_cell.startswith("fakeram") else 0.0,
            "register clock-to-output": parts["launch"] if not start_cell.startswith("fakeram") else 0.0,
            "multiplier" if MULTIPLIER.search(start + end) else "logic": parts["logic"],
            "wire": parts["wire"] or 0.0,
            "port budget": port_budget + output_budget,
        }
        dominant = max(share, key=share.get)
    end_pin = points[-1][2] if points else end
    if end_pin.endswith("/SI"):
        dominant = "scan shift hop, " + dominant
    return {
        "start": start, "end": end_pin, "slack": float(slack.group(1)) * scale, "launch": parts["launch"],
        "logic": parts["logic"], "wire": parts["wire"], "skew": skew, "budget": port_budget + output_budget,
        "dominant": dominant, "start_cell": start_cell,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks output with input pins, full clock expanded")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--title", default="")
    parser.add_argument("--unit", choices=["ps", "ns"], default="ps", help="time unit of the report")
    arguments = parser.parse_args()
    try:
        with open(arguments.report) as handle:
            text = handle.read()
        blocks = split_paths(text)
        if len(blocks) < arguments.count:
            raise ReportError(f"{len(blocks)} paths in {arguments.report}, {arguments.count} wanted")
        scale = 1000.0 if arguments.unit == "ns" else 1.0
        paths = sorted((parse_path(block, scale) for block in blocks), key=lambda path: path["slack"])
        paths = paths[:arguments.count]
    except (OSError, ReportError) as error:
        print(f"path record: {error}", file=sys.stderr)
        return 1
    if arguments.title:
        print(arguments.title)
    print(f"{'slack':>7} {'launch':>7} {'logic':>7} {'wire':>7} {'skew':>7} {'budget':>7}  dominant / start -> end")
    for path in paths:
        wire = f"{path['wire']:7.1f}" if path["wire"] is not None else f"{'-':>7}"
        print(f"{path['slack']:7.1f} {path['launch']:7.1f} {path['logic']:7.1f} {wire} "
              f"{path['skew']:7.1f} {path['budget']:7.1f}  {path['dominant']} / {path['start']} -> {path['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
