import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

STYLES = [("cells", "#7f8fa6", 0), ("taps", "#2d8a4e", 0),
          ("gates", "#d35400", 0), ("macros", "#2c3e91", 0), ("pins", "#c0392b", 0), ("outline", "#000000", 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in args.macros]
    config.lef_files = lefs
    config.read_lef_with_def = False
    # instance boxes from the LEF sizes, since the LEF views hold only pins and obstructions
    sizes = {}
    for lef in lefs[1:]:
        with open(lef) as file:
            for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read(), re.S | re.M):
                sizes[name] = db.DBox(0, 0, float(width), float(height))

    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()

    # a flat drawing: one layer for each kind of object
    drawing = db.Layout()
    drawing.dbu = source.dbu
    cell = drawing.create_cell("placed")
    layers = {name: drawing.layer(index, 0) for index, (name, _, _) in enumerate(STYLES)}
    die = top.bbox()
    cell.shapes(layers["outline"]).insert(db.Box(die))
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in sizes:
            continue
        box = sizes[name].to_itype(source.dbu).transformed(instance.trans)
        if name in args.macros:
            kind = "macros"
        elif name.startswith("TAPCELL"):
            kind = "taps"
        elif name.startswith("ICG"):
            kind = "gates"
        else:
            kind = "cells"
        cell.shapes(layers[kind]).insert(box.enlarged(-5, -5))
    for layer_index in source.layer_indexes():
        info = source.get_info(layer_index)
        if info.name == "M5.PIN":
            for shape in top.shapes(layer_index).each():
                cell.shapes(layers["pins"]).insert(shape.bbox().enlarged(400, 400))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("no-stipple", "false")
    index = view.show_layout(drawing, False)
    view.active_cellview_index = index
    view.clear_layers()
    for number, (name, color, frame) in enumerate(STYLES):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 1 if frame else 0
        properties.width = 2 if frame else 0
        properties.transparent = False
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(die.enlarged(2000, 2000).to_dtype(source.dbu))
    height = int(args.width * die.height() / die.width())
    view.save_image(args.image, args.width, height)


if __name__ == "__main__":
    main()
