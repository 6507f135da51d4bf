#!/usr/bin/env python3
"""Check a LEF abstract against the reserved M6 and M7 bands and the netlist's ports."""

import argparse
import re
import sys


def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_directions(path):
    directions = {}
    layer = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and words[:1] == ["DIRECTION"]:
                directions.setdefault(layer, words[1])
            elif layer and words == ["END", layer]:
                layer = None
    return directions


def read_layout(path):
    """Units, outline, core origin and tracks from the head of a DEF."""
    layout = {"rows": [], "tracks": {}}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                break
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                layout["die"] = numbers[:4]
            elif words[0] == "ROW":
                layout["rows"].append((int(words[3]), int(words[4])))
            elif words[0] == "TRACKS":
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                layout["tracks"][(layer, axis)] = (start, count, step)
    for key in ("dbu", "die"):
        if key not in layout:
            sys.exit(f"check_abstract: {path} has no {key}")
    if not layout["rows"]:
        sys.exit(f"check_abstract: {path} has no rows")
    return layout


def reserved_bands(layout, layer, horizontal, reserved, period):
    """(low, high) of each band across the layer, in database units."""
    axis = "Y" if horizontal else "X"
    if (layer, axis) not in layout["tracks"]:
        sys.exit(f"check_abstract: the layout has no {axis} tracks on {layer}")
    start, count, step = layout["tracks"][(layer, axis)]
    tracks = [start + index * step for index in range(count)]
    origin = min(row[1] if horizontal else row[0] for row in layout["rows"])
    limit = layout["die"][3] if horizontal else layout["die"][2]
    first = next(index for index, track in enumerate(tracks) if track >= origin)
    bands = []
    for begin in range(first, count, period):
        end = min(begin + reserved - 1, count - 1)
        bands.append((tracks[begin] - step // 2, min(tracks[end] + step // 2, limit)))
    return bands


def read_abstract(path, dbu):
    """Macro name, size, pins {name: [use, [(layer, rect)]]} and obstructions [(layer, rect)]."""
    abstract = {"pins": {}, "obstructions": []}
    pin = None
    shapes = None
    layer = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                abstract["name"] = words[1]
            elif words[0] == "SIZE":
                abstract["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif words[0] == "PIN":
                pin = words[1]
                abstract["pins"][pin] = ["SIGNAL", []]
                shapes = abstract["pins"][pin][1]
            elif words[0] == "USE" and pin is not None:
                abstract["pins"][pin][0] = words[1]
            elif words[0] == "OBS":
                shapes = abstract["obstructions"]
            elif words[0] == "LAYER" and shapes is not None:
                layer = words[1]
            elif words[0] == "RECT" and shapes is not None:
                numbers = [word for word in words[1:] if word != "MASK"]
                shapes.append((layer, tuple(round(float(word) * dbu) for word in numbers[-4:])))
            elif words[0] == "END" and (words[1:] == [pin] or len(words) == 1 and pin is None):
                pin = None
                shapes = None
    if "name" not in abstract or "size" not in abstract:
        sys.exit(f"check_abstract: {path} has no MACRO with a SIZE")
    return abstract


def read_ports(path, top):
    """Bit names of the ports of module top."""
    ports = []
    inside = False
    declaration = re.compile(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;\[]+)\s*;")
    with open(path) as source:
        for line in source:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if line.strip().startswith("endmodule"):
                break
            match = declaration.match(line)
            if not match:
                continue
            name = match.group(4).lstrip("\\")
            if match.group(2) is None:
                ports.append(name)
            else:
                high, low = int(match.group(2)), int(match.group(3))
                step = 1 if high >= low else -1
                ports.extend(f"{name}[{bit}]" for bit in range(low, high + step, step))
    if not inside:
        sys.exit(f"check_abstract: {path} has no module {top}")
    if not ports:
        sys.exit(f"check_abstract: module {top} in {path} has no ports")
    return ports


def union_area(rects):
    """Area covered by a list of (x0, y0, x1, y1)."""
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the block's LEF abstract")
    parser.add_argument("--def", dest="layout", required=True, help="the layout that the abstract was written from")
    parser.add_argument("--netlist", required=True, help="the block's Verilog netlist")
    parser.add_argument("--settings", required=True, help="flow settings with the reserved tracks")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the layer directions")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    reserved_layers = settings["reserved_layers"]
    reserved = int(settings["reserved_tracks"][0])
    period = int(settings["reserved_period"][0])
    directions = read_directions(args.tech_lef)
    layout = read_layout(args.layout)
    dbu = layout["dbu"]
    abstract = read_abstract(args.lef, dbu)
    faults = []

    def microns(value):
        return f"{value / dbu:g}"

    # Outline
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if abstract["size"] != (width, height):
        faults.append(f"size: {microns(abstract['size'][0])} by {microns(abstract['size'][1])} um, "
                      f"the layout is {microns(width)} by {microns(height)} um")

    # Reserved bands open, the rest of the layer closed
    shapes = abstract["obstructions"] + [shape for use, pin in abstract["pins"].values() for shape in pin]
    for layer in reserved_layers:
        if layer not in directions:
            sys.exit(f"check_abstract: {args.tech_lef} gives no direction for {layer}")
        horizontal = directions[layer] == "HORIZONTAL"
        bands = reserved_bands(layout, layer, horizontal, reserved, period)
        for shape_layer, rect in shapes:
            if shape_layer != layer:
                continue
            low, high = (rect[1], rect[3]) if horizontal else (rect[0], rect[2])
            for band_low, band_high in bands:
                if low < band_high and band_low < high:
                    faults.append(f"{layer}: obstructed in reserved band {microns(band_low)}-{microns(band_high)} um "
                                  f"by RECT {' '.join(microns(value) for value in rect)}")

        edge = die[1] if horizontal else die[0]
        stripes = []
        for band_low, band_high in bands + [(die[3] if horizontal else die[2],) * 2]:
            if band_low > edge:
                stripes.append((die[0], edge, die[2], band_low) if horizontal else (edge, die[1], band_low, die[3]))
            edge = max(edge, band_high)
        obstructions = [rect for shape_layer, rect in abstract["obstructions"] if shape_layer == layer]
        for stripe in stripes:
            clipped = [(max(rect[0], stripe[0]), max(rect[1], stripe[1]), min(rect[2], stripe[2]), min(rect[3], stripe[3]))
                       for rect in obstructions]
            clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
            missing = (stripe[2] - stripe[0]) * (stripe[3] - stripe[1]) - union_area(clipped)
            if missing > 0:
                faults.append(f"{layer}: {missing / dbu / dbu:g} um2 left open between the reserved bands, in "
                              f"{' '.join(microns(value) for value in stripe)}")
        print(f"{layer}: {len(bands)} reserved bands of {reserved} tracks in {period}")

    # Ports and pins
    ports = read_ports(args.netlist, abstract["name"])
    for port in ports:
        if port not in abstract["pins"] or not abstract["pins"][port][1]:
            faults.append(f"ports: no pin for {port}")
    supplies = [name for name, (use, pin) in abstract["pins"].items() if use in ("POWER", "GROUND")]
    for name in sorted(set(abstract["pins"]) - set(ports) - set(supplies)):
        faults.append(f"ports: pin {name} is no port of {abstract['name']}")
    for use in ("POWER", "GROUND"):
        if not any(abstract["pins"][name][0] == use and abstract["pins"][name][1] for name in supplies):
            faults.append(f"supplies: no {use.lower()} pin with a shape")
    print(f"ports: {len(ports)} in the netlist, {len(abstract['pins']) - len(supplies)} signal pins in the abstract")

    for fault in faults:
        print(fault)
    if faults:
        print(f"FAIL {args.lef}: {len(faults)} faults")
        return 1
    print(f"PASS {args.lef}: reserved bands open on {' '.join(reserved_layers)}, every port a pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
