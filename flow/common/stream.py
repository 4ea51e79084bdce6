# -----------------------------------------------------------------------------
# stream.py
# GDS from a routed DEF and the cell layouts
# -----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args()

    # The layer map is the kit's, from its KLayout technology. The LEFs are
    # given by absolute path, because the technology's own list counts from
    # the DEF's folder and loses the vias without an error.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")

    # Cells made from LEF are emptied and filled again from the GDS
    # libraries. Vias made from the DEF keep their shapes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # Only what the top cell instantiates is written, as instances.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"stream: {cell.name} has no layout in the kit and stays empty")
            else:
                print(f"stream: error: {cell.name} has no layout")
                errors += 1
        elif cell.parent_cells() == 0:
            print(f"stream: error: {cell.name} is not placed under {args.top}")
            errors += 1

    instances = sum(1 for _ in result.cell(args.top).each_inst())
    print(f"stream: {instances} instances, {result.cells()} cells")
    if errors:
        sys.exit(f"stream: {errors} errors")
    result.write(args.out)
    print(f"stream: wrote {args.out}")


if __name__ == "__main__":
    main()
