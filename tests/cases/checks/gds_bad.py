#!/usr/bin/env python3
"""Bad copy of the hand-off GDS: one label moved off its pin, one pin on another metal, one SRAM reference deleted."""

import argparse
import sys

import klayout.db as db


def stop(message):
    sys.exit(f"gds_bad: {message}")


def find_label(layout, top, name):
    found = [(index, shape) for index in layout.layer_indexes()
             for shape in top.shapes(index).each(db.Shapes.STexts) if shape.text_string == name]
    if len(found) != 1:
        stop(f"{len(found)} labels {name} in the top cell, not one")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the hand-off GDS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--move-label", nargs=3, metavar=("PIN", "DX", "DY"), required=True, help="shift in um")
    parser.add_argument("--pin-layer", nargs=2, metavar=("PIN", "LAYER"), required=True,
                        help="GDS layer number that the pin's shape and label move to")
    parser.add_argument("--delete-sram", metavar="INSTANCE", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # Label off its pin
    pin, dx, dy = args.move_label
    index, label = find_label(layout, top, pin)
    label.transform(db.DTrans(float(dx), float(dy)).to_itype(layout.dbu))
    print(f"gds_bad: label {pin} moved by {dx}, {dy} um")

    # Pin on another metal
    # The pin shape and its label move together, on their own datatypes. The routed wire
    # (datatype 0) stays on its metal, so only the pin's layer is wrong.
    pin, number = args.pin_layer
    index, label = find_label(layout, top, pin)
    point = db.Box(label.text.x, label.text.y, label.text.x, label.text.y)
    metal = layout.get_info(index).layer
    moved = 0
    for source in layout.layer_indexes():
        info = layout.get_info(source)
        if info.layer != metal or info.datatype == 0:
            continue
        target = layout.layer(int(number), info.datatype)
        shapes = [shape for shape in top.shapes(source).each_touching(point)]
        for shape in shapes:
            top.shapes(target).insert(shape)
            top.shapes(source).erase(shape)
        moved += len(shapes)
    if moved < 2:
        stop(f"no pin shape under the label {pin}")
    print(f"gds_bad: pin {pin} moved from layer {metal} to {number}, {moved} shapes")

    # SRAM reference deleted
    found = [instance for instance in top.each_inst() if instance.property(1) == args.delete_sram]
    if len(found) != 1:
        stop(f"{len(found)} references named {args.delete_sram}, not one")
    found[0].delete()
    print(f"gds_bad: reference {args.delete_sram} deleted")

    layout.write(args.out)


if __name__ == "__main__":
    main()
