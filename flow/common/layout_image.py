import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# routing layers by GDS number, drawn in this order, each over the last
METALS = [
    ("M2", 20, 0x7f8c8d),
    ("M3", 30, 0x2980b9),
    ("M4", 40, 0x27ae60),
    ("M5", 50, 0xe67e22),
    ("M6", 60, 0xc0392b),
    ("M7", 70, 0x8e44ad),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy drawn below the top")
    args = parser.parse_args()

    for path in (args.gds,):
        if not os.path.isfile(path):
            print(f"ERROR missing {path}")
            return 1

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.clear_layers()
    for name, number, color in METALS:
        node = lay.LayerPropertiesNode()
        node.name = name
        node.source = f"{number}/0@1"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier_levels = args.depth
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()

    box = view.cellview(0).cell.dbbox()
    if box.empty():
        print(f"ERROR {args.gds} has an empty top cell")
        return 1
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"wrote {args.png}: {args.width} x {height} pixels, {box.width():.3f} x {box.height():.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
