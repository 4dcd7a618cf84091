#!/usr/bin/env python3
# ==============================================================================
# stream_gds.py    DEF to GDS with the kit's cell layouts
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="platform .lyt with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--black-box", default="", help="regex of macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # --------------------------------------------------------------------------
    # DEF with the platform's layer map
    # --------------------------------------------------------------------------

    # The LEF paths of the .lyt count from the DEF's folder, and a via whose
    # LEF is not found is dropped with a warning only. Absolute paths avoid it.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"{args.def_file} has no cell {args.top}")
    top = layout.cell(args.top)

    # --------------------------------------------------------------------------
    # Cell layouts
    # --------------------------------------------------------------------------

    # The DEF reader draws each cell from its LEF abstract. Those cells are
    # emptied and filled from the kit's GDS, so that every cell stays an
    # instance with the kit's own layout. Vias keep the DEF's geometry.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for file in args.gds:
        layout.read(file)

    # Only the design's tree goes out, without the kit's unused cells
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    # --------------------------------------------------------------------------
    # Checks
    # --------------------------------------------------------------------------

    faults = []
    black_box = re.compile(args.black_box) if args.black_box else None
    for cell in result.each_cell():
        if cell.is_empty() and not (black_box and black_box.fullmatch(cell.name)):
            faults.append(f"cell {cell.name} has no layout")

    # Each via that the routing uses must have come through with its shapes
    with open(args.def_file) as file:
        text = file.read()
    used = set()
    for section in re.findall(r"^(?:SPECIALNETS|NETS) \d+ ;(.*?)^END (?:SPECIALNETS|NETS)", text, re.M | re.S):
        used.update(re.findall(r"\)\s+([A-Za-z_]\w*)", section))
    used -= {"NEW", "MASK", "RECT", "VIRTUAL", "SHAPE", "STYLE"}
    for via in sorted(used):
        if not result.has_cell(f"VIA_{via}") or result.cell(f"VIA_{via}").is_empty():
            faults.append(f"via {via} of the routing has no shapes")

    # Each port needs its label on its pin shape
    labels = 0
    for index in result.layer_indexes():
        if result.get_info(index).datatype == 2:
            labels += result.top_cell().shapes(index).size()
    if labels == 0:
        faults.append("no port labels")

    for fault in faults:
        print(f"stream_gds: {fault}")
    if faults:
        sys.exit(1)

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    result.write(args.out, options)
    print(f"stream_gds: {args.out}, {sum(1 for _ in result.each_cell())} cells, {labels} labels")


if __name__ == "__main__":
    main()
