#!/usr/bin/env python3
"""Check the hand-off GDS against the LEF abstract and the SRAM placements of the routed DEF."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# DEF orientations as the DEF reader of KLayout turns the cells
DEF_ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FW": db.Trans.M45, "FS": db.Trans.M0, "FE": db.Trans.M135,
}


def stop(message):
    sys.exit(f"check_gds: {message}")


def read_layer_map(path):
    """Layer names of the LEF/DEF reader, {name: (layer, datatype)}, and its outline, pin and label names."""
    try:
        lefdef = ElementTree.parse(path).getroot().find("reader-options/lefdef")
    except (OSError, ElementTree.ParseError) as error:
        stop(f"{path}: {error}")
    if lefdef is None or not lefdef.findtext("layer-map"):
        stop(f"{path} has no LEF/DEF layer map")
    layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", lefdef.findtext("layer-map"))}
    names = {key: lefdef.findtext(key) for key in ("cell-outline-layer", "pins-suffix", "labels-suffix")}
    for key, value in names.items():
        if not value:
            stop(f"{path} gives no {key}")
    if names["cell-outline-layer"] not in layers:
        stop(f"{path} maps no layer {names['cell-outline-layer']}")
    return layers, names


def read_lef(path):
    """Macros of a LEF file: {name: {origin, size, foreign, pins: {name: [use, [(layer, rect)]]}, obstructions}}."""
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    macros = {}
    macro = None
    shapes = None
    layer = None
    pin = None
    definitions = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "PROPERTYDEFINITIONS" or definitions:
                definitions = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            try:
                if words[0] == "MACRO":
                    macro = macros.setdefault(words[1], {"origin": (0.0, 0.0), "foreign": None,
                                                         "pins": {}, "obstructions": []})
                elif macro is None:
                    continue
                elif words[0] == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif words[0] == "SIZE" and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "FOREIGN":
                    macro["foreign"] = words[1:]
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = ["SIGNAL", []]
                    shapes = macro["pins"][pin][1]
                elif words[0] == "USE" and pin is not None:
                    macro["pins"][pin][0] = words[1]
                elif words[0] == "OBS":
                    shapes = macro["obstructions"]
                elif words[0] == "LAYER" and shapes is not None:
                    layer = words[1]
                elif words[0] == "RECT" and shapes is not None:
                    numbers = [word for word in words[1:] if word != "MASK"]
                    if len(numbers) not in (4, 5):
                        raise ValueError
                    shapes.append((layer, tuple(float(word) for word in numbers[-4:])))
                elif words[0] in ("POLYGON", "PATH", "VIA") and shapes is not None:
                    stop(f"{path}:{number}: {words[0]} shapes can't be compared, only RECT")
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                    shapes = None
                elif words[0] == "END" and len(words) == 1 and pin is None:
                    shapes = None
                elif words[0] == "END" and len(words) == 2 and words[1] in macros:
                    macro = None
            except (IndexError, ValueError):
                stop(f"{path}:{number}: can't read '{line.strip()}'")
    for name, macro in macros.items():
        if "size" not in macro:
            stop(f"{path}: MACRO {name} has no SIZE")
        if macro["foreign"] and any(float(value) != 0 for value in macro["foreign"][1:3]):
            stop(f"{path}: MACRO {name} has a FOREIGN offset, which this check does not handle")
    if not macros:
        stop(f"{path} has no MACRO")
    return macros


def read_placements(path, masters):
    """DEF units and the placements of instances of the given masters, {instance: (master, x, y, orientation)}."""
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    units = None
    placements = {}
    inside = False
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside:
                statement += words
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 3:
                    stop(f"{path}: can't read component '{' '.join(statement)}'")
                name, master = statement[1].replace("\\", ""), statement[2]
                if master in masters:
                    text = " ".join(statement)
                    match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    if not match or match.group(3) not in DEF_ORIENTATIONS:
                        stop(f"{path}: {name} has no placement that can be read, '{text}'")
                    placements[name] = (master, int(match.group(1)), int(match.group(2)), match.group(3))
                statement = []
    if units is None or not inside:
        stop(f"{path} has no UNITS or no COMPONENTS")
    return units, placements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the hand-off GDS")
    parser.add_argument("--lef", required=True, help="the hand-off LEF abstract")
    parser.add_argument("--def", dest="layout", required=True, help="the routed DEF that both were written from")
    parser.add_argument("--tech", required=True, help="KLayout technology file whose LEF/DEF layer map the merge used")
    parser.add_argument("--macro-lef", nargs="+", required=True, help="LEF views of the SRAM macros")
    args = parser.parse_args()

    layer_map, layer_names = read_layer_map(args.tech)
    macros = read_lef(args.lef)
    if len(macros) != 1:
        stop(f"{args.lef} has {len(macros)} macros, not one")
    (name, abstract), = macros.items()
    srams = {}
    for path in args.macro_lef:
        srams.update(read_lef(path))
    def_units, placements = read_placements(args.layout, srams)
    if not abstract["pins"]:
        stop(f"{args.lef}: MACRO {name} has no pins")
    if not placements:
        stop(f"{args.layout} places none of {' '.join(sorted(srams))}")

    if not os.path.isfile(args.gds):
        stop(f"{args.gds} is missing")
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{args.gds} has {len(tops)} top cells, not one")
    top = tops[0]
    dbu = layout.dbu
    faults = []

    def to_gds(value):
        return round(value / dbu)

    def microns(*values):
        return " ".join(f"{value * dbu:g}" for value in values)

    def box_text(box):
        return microns(box.left, box.bottom, box.right, box.top)

    def top_shapes(name):
        if name not in layer_map:
            stop(f"{args.tech} maps no layer {name}")
        index = layout.find_layer(*layer_map[name])
        return top.shapes(index) if index is not None else db.Shapes()

    # Names
    if top.name != name:
        faults.append(f"name: the GDS top cell is {top.name}, the abstract's macro is {name}")
    if abstract["foreign"] and abstract["foreign"][0] != name:
        faults.append(f"name: the abstract's FOREIGN cell is {abstract['foreign'][0]}, its macro is {name}")

    # Outline
    # The merge draws the DEF's DIEAREA on the reader's outline layer in the top cell. We hold
    # the abstract against that box, and against the top cell's bounding box, which only grows
    # past it when some shape lies outside the outline.
    origin_x, origin_y = abstract["origin"]
    width, height = abstract["size"]
    outline = db.Box(to_gds(-origin_x), to_gds(-origin_y), to_gds(width - origin_x), to_gds(height - origin_y))
    boundaries = [shape for shape in top_shapes(layer_names["cell-outline-layer"]).each() if not shape.is_text()]
    if len(boundaries) != 1 or not boundaries[0].polygon.is_box():
        faults.append(f"outline: {len(boundaries)} shapes on {layer_names['cell-outline-layer']} "
                      f"{layer_map[layer_names['cell-outline-layer']]}, not one box")
    elif boundaries[0].bbox() != outline:
        faults.append(f"outline: the GDS outline is {box_text(boundaries[0].bbox())} um, the abstract's {box_text(outline)}")
    elif top.bbox() != outline:
        faults.append(f"outline: the GDS top cell spans {box_text(top.bbox())} um, the abstract's outline {box_text(outline)}")

    # Pin shapes and labels of the top cell
    pin_suffix, label_suffix = layer_names["pins-suffix"], layer_names["labels-suffix"]
    pin_layers = {layer for pin in abstract["pins"].values() for layer, rect in pin[1]}
    pin_shapes = {layer: db.Region(top_shapes(layer + pin_suffix)) for layer in pin_layers}
    label_layers = {layer_map[name]: name[:-len(label_suffix)] for name in layer_map if name.endswith(label_suffix)}
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each(db.Shapes.STexts):
            layer = label_layers.get((info.layer, info.datatype), info.to_s())
            labels.setdefault(shape.text_string, []).append((layer, db.Point(shape.text.x, shape.text.y)))

    # Pins
    signals = 0
    for pin, (use, rects) in sorted(abstract["pins"].items()):
        signals += use not in ("POWER", "GROUND")
        if not rects:
            faults.append(f"pin {pin}: no shape in the abstract")
            continue
        found = labels.get(pin, [])
        shapes = [(layer, db.Box(*(to_gds(value) for value in rect))) for layer, rect in rects]
        uncovered = [(layer, box) for layer, box in shapes if not (db.Region(box) - pin_shapes[layer]).is_empty()]
        off_shape = [(label_layer, point) for label_layer, point in found
                     if not any(layer == label_layer and box.contains(point) for layer, box in shapes)]
        elsewhere = sorted({layer for layer, point in found} - {layer for layer, box in shapes})
        if uncovered and elsewhere:
            faults.append(f"pin {pin}: on {uncovered[0][0]} in the abstract, on {' '.join(elsewhere)} in the GDS")
        elif uncovered:
            layer, box = uncovered[0]
            faults.append(f"pin {pin}: no {layer}{pin_suffix} shape covers {box_text(box)} um")
        elif not found:
            faults.append(f"pin {pin}: no label")
        elif off_shape:
            layer, point = off_shape[0]
            faults.append(f"pin {pin}: the label at {microns(point.x, point.y)} um on {layer} lies off the pin")

    # Labels that name no pin
    for text, places in sorted(labels.items()):
        if text not in abstract["pins"]:
            layer, point = places[0]
            faults.append(f"label {text}: on {layer} at {microns(point.x, point.y)} um, names no pin of the abstract")

    # SRAM placements
    scale = 1 / (def_units * dbu)
    references = []
    for instance in top.each_inst():
        master = instance.cell.name
        if master not in srams:
            continue
        if instance.is_complex() or instance.is_regular_array():
            faults.append(f"sram {instance.property(1)}: {master} is placed as an array or with a magnification")
            continue
        references.append((master, instance.trans, instance.property(1) or "(no name)"))
    count = len(references)
    obstructions = {}
    for layer, rect in abstract["obstructions"]:
        obstructions.setdefault(layer, db.Region()).insert(db.Box(*(to_gds(value) for value in rect)))

    for instance, (master, x, y, orientation) in sorted(placements.items()):
        size = srams[master]["size"]
        origin = srams[master]["origin"]
        rotation = DEF_ORIENTATIONS[orientation]
        footprint = db.Box(to_gds(-origin[0]), to_gds(-origin[1]), to_gds(size[0] - origin[0]),
                           to_gds(size[1] - origin[1])).transformed(rotation)
        expected = db.Trans(db.Vector(round(x * scale) - footprint.left, round(y * scale) - footprint.bottom)) * rotation
        match = [reference for reference in references if reference[:2] == (master, expected)]
        moved = [reference for reference in references if reference[0] == master and reference[2] == instance]
        if match or moved:
            references.remove((match or moved)[0])
        if moved and not match:
            faults.append(f"sram {instance}: the GDS places it at {moved[0][1].to_dtype(dbu)}, "
                          f"the DEF at {expected.to_dtype(dbu)} ({orientation} at {microns(x * scale, y * scale)} um)")
        elif not match:
            faults.append(f"sram {instance}: no reference of {master} at {expected.to_dtype(dbu)} in the GDS "
                          f"(DEF {orientation} at {microns(x * scale, y * scale)} um)")

        placed = footprint.moved(expected.disp)
        layers = sorted({layer for pin in srams[master]["pins"].values() for layer, rect in pin[1]}
                        | {layer for layer, rect in srams[master]["obstructions"]})
        open_layers = [layer for layer in layers
                       if not (db.Region(placed) - obstructions.get(layer, db.Region())).is_empty()]
        if not placed.inside(outline):
            faults.append(f"sram {instance}: {box_text(placed)} um reaches outside the outline")
        if open_layers:
            faults.append(f"sram {instance}: the abstract leaves {' '.join(open_layers)} open over {box_text(placed)} um")
    for master, trans, instance in references:
        faults.append(f"sram {instance}: the GDS places {master} at {trans.to_dtype(dbu)}, which the DEF does not")

    print(f"name: {top.name}, outline {box_text(outline)} um")
    print(f"pins: {len(abstract['pins'])} compared ({signals} signal, {len(abstract['pins']) - signals} supply), "
          f"{sum(len(places) for places in labels.values())} labels in the GDS")
    print(f"srams: {len(placements)} placements of the DEF compared, "
          f"{count} references in the GDS")
    for fault in faults:
        print(fault)
    if faults:
        print(f"FAIL {args.gds}: {len(faults)} faults")
        return 1
    print(f"PASS {args.gds}: name, outline, pins and SRAM placements agree with {os.path.basename(args.lef)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
