import argparse
import json
import os
import re

import klayout.db as db
import klayout.lay as lay

STYLES = [("cells", "#7f8fa6"), ("taps", "#2d8a4e"), ("gates", "#d35400"), ("decoders", "#2c3e91"),
          ("phy", "#8e44ad"), ("register_files", "#16a085"), ("keepouts", "#c0392b"), ("outline", "#000000")]
FRAMED = {"keepouts", "outline"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--lefs", nargs="*", default=[])
    parser.add_argument("--targets", default="flow/arb_top/targets.json")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += sorted(os.path.join(platform, name) for name in os.listdir(platform) if re.match(r"asap7sc7p5t_28_\w+_1x_220121a.lef", name))
    lefs += [os.path.join(platform, "fakeregfile_64x64.lef")] + args.lefs
    sizes = {}
    for lef in lefs[1:]:
        with open(lef) as file:
            for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read(), re.S | re.M):
                sizes[name] = db.DBox(0, 0, float(width), float(height))

    # DEF places each component's box with its lower left at the placement point, whatever the orientation
    text = open(args.def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_numbers = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    drawing = db.Layout()
    drawing.dbu = 0.001
    cell = drawing.create_cell("placed")
    layers = {name: drawing.layer(index, 0) for index, (name, _) in enumerate(STYLES)}
    die = db.DBox(*die_numbers)
    cell.shapes(layers["outline"]).insert(die)
    kinds = {"line_decoder": "decoders", "rx_phy": "phy", "fakeregfile_64x64": "register_files"}
    for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master].width(), sizes[master].height()
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = float(x) / scale, float(y) / scale
        box = db.DBox(left, bottom, left + width, bottom + height)
        kind = kinds.get(master, "taps" if master.startswith("TAPCELL") else "gates" if master.startswith("ICG") else "cells")
        cell.shapes(layers[kind]).insert(box.enlarged(-0.01, -0.01) if kind == "cells" else box)
    for box in json.load(open(args.targets))["keepouts"].values():
        cell.shapes(layers["keepouts"]).insert(db.DBox(*box))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(drawing, False)
    view.active_cellview_index = index
    view.clear_layers()
    for number, (name, color) in enumerate(STYLES):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 1 if name in FRAMED else (0 if name in ("cells", "taps", "gates") else 2)
        properties.width = 2 if name in FRAMED else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(die.enlarged(2, 2))
    view.save_image(args.image, args.width, int(args.width * die.height() / die.width()))


if __name__ == "__main__":
    main()
