import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--pin-datatype", type=int, required=True)
    parser.add_argument("--copy-datatype", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ THE DEF
    # The LEF paths of the technology file count from the DEF's folder, and
    # vias go missing with only a warning when they miss, so they are given whole.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_placement_blockages = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # CELL LAYOUTS
    macros = macro_names(args.lef[1:])
    used = {layout.cell(index).name for index in top.called_cells()}
    for name in used & macros:
        layout.cell(name).clear()
    for path in args.gds:
        layout.read(path)

    # EMPTY CELLS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing, abstract = [], []
    for name in sorted(used & macros):
        cell = layout.cell(name)
        if cell.is_empty() or (cell.bbox().empty() and cell.child_cells() == 0):
            (abstract if allowed and allowed.search(name) else missing).append(name)
    if abstract:
        print(f"gds: left as empty cells, with no layout: {' '.join(abstract)}")
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    # PIN SHAPES
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != args.pin_datatype:
            continue
        target = layout.layer(info.layer, args.copy_datatype)
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(target).insert(shapes)
    print(f"gds: {copied} pin shapes of {args.top} copied to datatype {args.copy_datatype}")

    # WRITE
    # Only the design's own tree is written, without the unused cells of the libraries.
    out = db.Layout()
    out.dbu = layout.dbu
    out.create_cell(args.top).copy_tree(top)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    out.write(args.out, save)
    print(f"gds: {args.out}, {len(used)} cells under {args.top}, dbu {out.dbu:g} um")


if __name__ == "__main__":
    main()
