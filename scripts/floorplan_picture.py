#!/usr/bin/env python3
"""Floorplan picture of a placed or routed DEF: macros, cell density and the core_clk tree above the leaf."""

import argparse
import os
import re
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

DBU = 0.001
DENSITY_BIN = 1.08
DENSITY_LEVELS = [0.03, 0.15, 0.3, 0.45, 0.6]
DENSITY_COLOURS = [0xe9e9e9, 0xd5d5d5, 0xbebebe, 0xa5a5a5, 0x8a8a8a]
MACRO_FILL = 0xd9e5f2
MACRO_FRAME = 0x2b4c73
TEXT_COLOUR = 0x1c2b3f
UPPER_COLOUR = 0x8c0010
UPPER_WIDTH = 1.4
TREE_COLOUR = 0xe8202a
TREE_WIDTH = 0.6
LEAF_COLOUR = 0xf39200
DIE_COLOUR = 0x606060
MARK_COLOUR = 0x00a651
MARK_FRAME = 0x004d25
MARK_SIZE = 2.0
SWAPPED_ORIENTATIONS = {"E", "W", "FE", "FW"}
# Buffers that flow/cts.tcl places by hand, root to taps
UPPER_TREE = re.compile(r"clock_(root|trunk|hub|quarter|eighth|tap)(_\d+)?$")


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                elif words[0] in ("DIRECTION", "USE") and pin is not None:
                    pin[words[0].lower()] = words[1]
                elif words[0] == "END" and pin is not None and len(words) > 1:
                    pin = None
    return masters


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if start is None:
        return ""
    end = text.index(f"\nEND {name}", start.end())
    return text[start.end():end]


def read_def(path):
    with open(path) as source:
        text = source.read()
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            components[name] = (master, int(x), int(y), orientation)

    pins = {}
    for statement in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if match:
            location = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            pins[match.group(1)] = (match.group(2), tuple(int(value) for value in location.groups()) if location else None)

    nets = {}
    for statement in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if match:
            name, body = match.groups()
            split = body.find("+")
            head, tail = (body, "") if split < 0 else (body[:split], body[split:])
            # Unplaced cells, as in a floorplan's DEF, are left out of the nets too.
            connections = [(instance, pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                           if instance == "PIN" or instance in components]
            nets[name] = (connections, tail)
    return die, components, pins, nets


def routed_wires(tail):
    """Centre lines of a net's routing, one list of points per wire."""
    match = re.search(r"\+\s*(?:ROUTED|FIXED|COVER)\s(.*?)(?:\+\s*(?!ROUTED|FIXED|COVER)[A-Z]|$)", tail, re.S)
    if match is None:
        return []
    tokens = match.group(1).replace("(", " ( ").replace(")", " ) ").split()
    wires = []
    wire = []
    last = (0, 0)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW", "VIRTUAL", "ROUTED", "FIXED", "COVER", "+"):
            if len(wire) > 1:
                wires.append(wire)
            wire = []
        if token == "RECT":
            index += 6
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            wire.append(last)
            index = close
        index += 1
    if len(wire) > 1:
        wires.append(wire)
    return wires


def bounding_box(components, masters, name):
    master, x, y, orientation = components[name]
    width, height = masters[master]["size"]
    if orientation in SWAPPED_ORIENTATIONS:
        width, height = height, width
    return db.Box(x, y, x + round(width / DBU), y + round(height / DBU))


def clock_rule_nets(nets, components, masters, root):
    """The core_clk nets that feed a buffer, inverter or gate, as the flow's clock rule finds them."""
    pins_of = {}
    for net, (connections, _) in nets.items():
        for instance, pin in connections:
            pins_of.setdefault(instance, []).append((pin, net))

    def signal_pin(instance, pin, directions):
        definition = masters[components[instance][0]]["pins"].get(pin)
        return definition is not None and definition["direction"] in directions \
            and definition["use"] not in ("POWER", "GROUND")

    found = []
    seen = set()
    frontier = [root]
    while frontier:
        following = []
        for net in frontier:
            if net in seen:
                continue
            seen.add(net)
            feeds_tree = False
            for instance, pin in nets[net][0]:
                if instance == "PIN" or not signal_pin(instance, pin, ("INPUT", "INOUT")):
                    continue
                master = masters[components[instance][0]]
                if master["class"].startswith("BLOCK") or "SI" in master["pins"]:
                    continue
                feeds_tree = True
                following += [other for output, other in pins_of[instance]
                              if signal_pin(instance, output, ("OUTPUT", "INOUT"))]
            if feeds_tree:
                found.append(net)
        frontier = following
    return found, pins_of


def cell_density(components, masters, die):
    """Share of each bin covered by logic cells; fillers, decaps and taps are left out."""
    bin_size = round(DENSITY_BIN / DBU)
    columns = -(-die[2] // bin_size)
    rows = -(-die[3] // bin_size)
    left, bottom, right = [], [], []
    heights = []
    for master, x, y, _ in components.values():
        definition = masters[master]
        if definition["class"] != "CORE":
            continue
        width, height = definition["size"]
        left.append(x)
        right.append(x + round(width / DBU))
        bottom.append(y)
        heights.append(round(height / DBU))
    left, right, bottom, heights = (np.array(values, dtype=np.int64) for values in (left, right, bottom, heights))

    coverage = np.zeros((rows, columns))
    row = np.clip(bottom // bin_size, 0, rows - 1)
    start = left
    while True:
        column = start // bin_size
        end = np.minimum(right, (column + 1) * bin_size)
        inside = end > start
        if not inside.any():
            break
        np.add.at(coverage, (row[inside], np.clip(column[inside], 0, columns - 1)),
                  (end - start)[inside] * heights[inside])
        start = np.maximum(start, end)
    return coverage / (bin_size * bin_size), bin_size


def density_regions(density, bin_size):
    regions = [db.Region() for _ in DENSITY_LEVELS]
    level = np.digitize(density, DENSITY_LEVELS) - 1
    for row in range(level.shape[0]):
        values = level[row]
        start = 0
        for column in range(1, len(values) + 1):
            if column == len(values) or values[column] != values[start]:
                if values[start] >= 0:
                    regions[values[start]].insert(db.Box(start * bin_size, row * bin_size,
                                                         column * bin_size, (row + 1) * bin_size))
                start = column
    for region in regions:
        region.merge()
    return regions


class Text:
    def __init__(self):
        self.generator = db.TextGenerator.default_generator()
        self.cap = self.generator.text("H", DBU).bbox().height() * DBU

    def width(self, text, height):
        return self.generator.text(text, DBU, height / self.cap).bbox().width() * DBU

    def region(self, text, x, y, height):
        """Text with its lower left corner at (x, y) um and capitals `height` um tall."""
        region = self.generator.text(text, DBU, height / self.cap)
        return region.moved(round(x / DBU), round(y / DBU))

    def centred(self, lines, x, y, height, spacing=1.6):
        region = db.Region()
        top = y + (len(lines) - 1) * height * spacing / 2
        for number, line in enumerate(lines):
            region += self.region(line, x - self.width(line, height) / 2,
                                  top - number * height * spacing - height / 2, height)
        return region


def square(centre, size):
    half = round(size / DBU / 2)
    return db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


def macro_label(name):
    slice_match = re.search(r"g_slice\\?\[(\d+)\\?\]", name)
    bank_match = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
    if slice_match and bank_match:
        return [f"S{slice_match.group(1)} B{bank_match.group(1)}"], int(slice_match.group(1))
    if "cstore_ram_hi" in name:
        return ["control", "store", "hi"], None
    if "cstore_ram_lo" in name:
        return ["control", "store", "lo"], None
    return [name.split(".")[0]], None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--clock", default="core_clk", help="clock port whose tree is drawn")
    parser.add_argument("--mark", help="file of instance names drawn as marks, one a line")
    parser.add_argument("--mark-title", default="marked cells", help="legend text of the marks")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    die, components, pins, nets = read_def(args.def_file)
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("floorplan")
    layers = {}

    def shapes(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return top.shapes(layers[name])

    # Cell density
    density, bin_size = cell_density(components, masters, die)
    for level, region in enumerate(density_regions(density, bin_size)):
        shapes(f"density{level}").insert(region)

    # Macros
    text = Text()
    slices = {}
    for name, (master, *_) in components.items():
        if not masters[master]["class"].startswith("BLOCK"):
            continue
        box = bounding_box(components, masters, name)
        shapes("macro").insert(box)
        lines, slice_number = macro_label(name)
        height = 3.2 if len(lines) == 1 else 2.6
        centre = box.center()
        shapes("label").insert(text.centred(lines, centre.x * DBU, centre.y * DBU, height))
        key = "west column" if slice_number is None else slice_number
        slices[key] = slices.get(key, db.Box()) + box

    # Slice names above the die
    for key, box in slices.items():
        title = key if isinstance(key, str) else f"slice {key}"
        half = text.width(title, 3.2) / 2
        x = min(max(box.center().x * DBU, die[0] * DBU + half), die[2] * DBU - half)
        shapes("label").insert(text.centred([title], x, die[3] * DBU + 4.0, 3.2))

    # Clock tree above the leaf
    root = pins[args.clock][0]
    tree_nets, pins_of = clock_rule_nets(nets, components, masters, root)
    tree = set(tree_nets)
    drivers = set()
    leaves = set()
    routed = 0
    for net in tree_nets:
        connections, tail = nets[net]
        source = driver = None
        loads = []
        for instance, pin in connections:
            if instance == "PIN":
                source = db.Point(*pins[pin][1])
                continue
            definition = masters[components[instance][0]]
            if definition["pins"].get(pin, {}).get("direction") == "OUTPUT":
                source = bounding_box(components, masters, instance).center()
                driver = instance
            elif not definition["class"].startswith("BLOCK") and "SI" not in definition["pins"]:
                loads.append(instance)
                outputs = [other for output, other in pins_of[instance]
                           if definition["pins"].get(output, {}).get("direction") == "OUTPUT"]
                if not any(other in tree for other in outputs):
                    leaves.add(instance)
        upper = loads and all(UPPER_TREE.match(instance) for instance in loads)
        if driver is not None:
            drivers.add(driver)
        layer = "upper" if upper else "tree"
        width = UPPER_WIDTH if upper else TREE_WIDTH
        wires = routed_wires(tail)
        if wires:
            routed += 1
            for wire in wires:
                shapes(layer).insert(db.DPath([db.DPoint(x * DBU, y * DBU) for x, y in wire], width).to_itype(DBU))
        # Nets without wires are drawn as straight lines from the driver to its tree loads.
        elif source is not None:
            for instance in loads:
                end = bounding_box(components, masters, instance).center()
                shapes(layer).insert(db.Path([source, end], round(width / 2 / DBU)))

    for instance in leaves:
        shapes("leaf").insert(square(bounding_box(components, masters, instance).center(), 1.2))
    for instance in drivers:
        centre = bounding_box(components, masters, instance).center()
        if UPPER_TREE.match(instance):
            shapes("upper buffer").insert(square(centre, 3.0))
        else:
            shapes("buffer").insert(square(centre, 1.8))
    pin_location = pins[args.clock][1]
    if pin_location is not None:
        shapes("label").insert(text.region(args.clock, pin_location[0] * DBU + 2.5, pin_location[1] * DBU + 1.5, 2.8))
    print(f"floorplan_picture: {len(tree_nets)} {args.clock} nets above the leaf ({routed} routed), "
          f"{len(drivers)} tree buffers and gates, {len(leaves)} leaf cells")

    # Marked cells, such as those an ECO added
    marked = 0
    if args.mark:
        with open(args.mark) as source:
            names = [line.strip() for line in source if line.strip()]
        for name in names:
            if name not in components:
                sys.exit(f"floorplan_picture: {name} of {args.mark} is not in {args.def_file}")
            shapes("mark").insert(square(bounding_box(components, masters, name).center(), MARK_SIZE))
            marked += 1
        print(f"floorplan_picture: {marked} cells marked")

    shapes("die").insert(db.Box(*die))

    # Legend below the die
    swatch = 3.4
    legend_height = 2.8
    entries = [[("macro", "SRAM macro"), ("density", "standard cells, darker is denser")],
               [("upper", f"{args.clock} upper tree, port to taps"), ("upper buffer", "its buffers")],
               [("tree", "trees below the taps, above the leaf"), ("buffer", "their buffers and gates"),
                ("leaf", "leaf buffers and gates")]]
    if marked:
        entries.append([("mark", f"{args.mark_title} ({marked})")])
    sizes = {"macro": swatch, "upper buffer": 3.0, "buffer": 1.8, "leaf": 1.2, "mark": MARK_SIZE}
    for number, row in enumerate(entries):
        bottom = -8.0 - 5.5 * number
        middle = bottom + swatch / 2
        x = 2.0
        for kind, title in row:
            if kind == "density":
                for level in range(len(DENSITY_LEVELS)):
                    box = db.DBox(x + level * swatch, bottom, x + (level + 1) * swatch, bottom + swatch)
                    shapes(f"density{level}").insert(box.to_itype(DBU))
                x += len(DENSITY_LEVELS) * swatch
            elif kind in ("upper", "tree"):
                width = UPPER_WIDTH if kind == "upper" else TREE_WIDTH
                line = db.DPath([db.DPoint(x, middle), db.DPoint(x + 3 * swatch, middle)], width)
                shapes(kind).insert(line.to_itype(DBU))
                x += 3 * swatch
            else:
                size = sizes[kind]
                shapes(kind).insert(db.DBox(x, middle - size / 2, x + size, middle + size / 2).to_itype(DBU))
                x += size
            shapes("label").insert(text.region(title, x + 1.5, middle - legend_height / 2, legend_height))
            x += 1.5 + text.width(title, legend_height) + 8.0
    source = f"{os.path.basename(args.def_file)}, die {(die[2] - die[0]) * DBU:.2f} x {(die[3] - die[1]) * DBU:.2f} um"
    shapes("label").insert(text.region(source, die[2] * DBU - 2.0 - text.width(source, legend_height),
                                       -8.0 + swatch / 2 - legend_height / 2, legend_height))
    legend_bottom = -8.0 - 5.5 * (len(entries) - 1)

    # Rendering, later layers on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(f"density{level}", colour, colour, 0) for level, colour in enumerate(DENSITY_COLOURS)]
    styles += [("macro", MACRO_FILL, MACRO_FRAME, 2), ("die", None, DIE_COLOUR, 1),
               ("tree", TREE_COLOUR, TREE_COLOUR, 0), ("leaf", LEAF_COLOUR, LEAF_COLOUR, 0),
               ("buffer", TREE_COLOUR, UPPER_COLOUR, 1), ("upper", UPPER_COLOUR, UPPER_COLOUR, 0),
               ("upper buffer", UPPER_COLOUR, 0xffffff, 1), ("mark", MARK_COLOUR, MARK_FRAME, 1),
               ("label", TEXT_COLOUR, TEXT_COLOUR, 0)]
    for name, fill, frame, width in styles:
        if name not in layers:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[name]).layer}/0@1"
        node.frame_color = frame
        node.width = width
        if fill is None:
            node.dither_pattern = 1
        else:
            node.fill_color = fill
            node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    target = db.DBox(die[0] * DBU - 3.0, legend_bottom - 3.0, die[2] * DBU + 3.0, die[3] * DBU + 9.0)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, target, False)
    print(f"floorplan_picture: {args.out}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
