import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
FLAVORS = ("L", "R", "SL")


def platform_files():
    lef = os.path.join(PLATFORM, "lef")
    gds = os.path.join(PLATFORM, "gds")
    lefs = [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in FLAVORS]
    layouts = [os.path.join(gds, f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in FLAVORS]
    return lefs, layouts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macros", default="", help="macro masters, their LEF read from the platform")
    parser.add_argument("--lefs", default="", help="LEF files of macros outside the platform, such as hardened blocks")
    parser.add_argument("--layouts", default="", help="GDS files of macros, beside the platform's cells")
    parser.add_argument("--allow-empty", default="fakeram.*",
                        help="cells that have no layout, kept as empty black boxes")
    args = parser.parse_args()

    lefs, layouts = platform_files()
    lefs += [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in args.macros.split()]
    lefs += [os.path.abspath(path) for path in args.lefs.split()]
    blocks = args.layouts.split()
    for path in lefs + layouts + blocks + [args.def_file]:
        if not os.path.isfile(path):
            print(f"ERROR missing {path}")
            return 1

    # the platform's .lyt names its LEF relative to the flow folder, so the LEFs are given by absolute path
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"ERROR the DEF has no cell {args.top}")
        return 1

    # the LEF views give way to the layouts, except the vias that the DEF reader made
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in layouts:
        print(f"reading {path}")
        layout.read(path)

    # a hardened block's GDS holds the platform's cells again: those already read are kept, and only the
    # block's own cells, still empty from the LEF view, are taken from it
    for path in blocks:
        print(f"reading {path}")
        for cell in layout.each_cell():
            if cell.cell_index() != top.cell_index() and cell.is_empty():
                cell.ghost_cell = True
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, block_options)

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in streamed.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"note  {cell.name} has no layout and stays an empty black box")
            else:
                print(f"ERROR {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"ERROR orphan cell {cell.name}")
            errors += 1
    if errors:
        return 1

    streamed.write(args.out)
    print(f"wrote {args.out}: {sum(1 for _ in streamed.each_cell())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
