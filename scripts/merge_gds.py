"""Stream the routed layout to GDS"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cell layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # The LEF files are named in full, because the .lyt's own paths count from the DEF's folder and a
    # missing technology LEF only costs a warning and the vias.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"merge_gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # Empty the abstracts made from LEF, so that the cell layouts fill them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Read the cell layouts
    for path in args.gds:
        print(f"merge_gds: reading {path}")
        layout.read(path)

    # Copy the design's tree alone, with every cell kept as an instance
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Check for cells without layout and for orphans
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"merge_gds: {cell.name} has no layout and stays a black box")
            else:
                print(f"merge_gds: error: {cell.name} has no layout")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"merge_gds: error: {cell.name} is an orphan")
            errors += 1

    # Count the top-level pin shapes
    # The platform's map puts pins on datatype 251, as the cell layouts have them.
    pins = sum(merged_top.shapes(index).size() for index in merged.layer_indexes()
               if merged.get_info(index).datatype == 251)
    print(f"merge_gds: {pins} top-level pin shapes")
    if not pins:
        print("merge_gds: error: the top cell has no pin shapes")
        errors += 1

    merged.write(args.out)
    print(f"merge_gds: wrote {args.out}, {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
