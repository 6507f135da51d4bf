#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts in place of their LEF views."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="masters that may lack a layout (black boxes)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # The LEF paths of the technology file count from the DEF's folder, so they are replaced.
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Each master keeps its name; its LEF shapes give way to the cell library's layout.
    replaced = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            target = layout.cell(source.name)
            if target is None or target.cell_index() == top.cell_index():
                continue
            target.clear()
            target.copy_tree(source)
            replaced.add(source.name)

    # The reader draws each via of the DEF as a cell of its own, named VIA_*.
    masters = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    masters = {name for name in masters if not name.startswith("VIA_")}
    missing = sorted(name for name in masters - replaced if name not in args.allow_empty)
    if missing:
        sys.exit(f"gds_merge: no layout for {', '.join(missing)}")
    for name in args.allow_empty:
        cell = layout.cell(name)
        if cell is not None:
            cell.clear()

    # The library and cell records carry no write time, so a rebuild gives the same bytes.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds_merge: {args.out}, {len(masters)} masters, {len(replaced & masters)} from the cell layouts, "
          f"{len(masters - replaced)} left empty")


if __name__ == "__main__":
    main()
