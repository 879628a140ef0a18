import argparse
import json
import re
import sys


def count(path):
    with open(path) as file:
        stat = json.load(file)
    modules = stat["modules"]
    if len(modules) != 1:
        sys.exit(f"{path}: expected one flat module, found {len(modules)}")
    module = next(iter(modules.values()))
    figures = {"cells": 0, "logic": 0, "flops": 0, "gates": 0, "macros": 0,
               "slvt": 0, "area": module["area"]}
    for name, number in module["num_cells_by_type"].items():
        if not name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
            figures["macros"] += number
            continue
        figures["cells"] += number
        if name.endswith("_SL"):
            figures["slvt"] += number
        if re.match(r"(BUF|TIE|HB)", name):
            continue
        figures["logic"] += number
        if re.match(r"(DFF|SDF|DHL|DLL)", name):
            figures["flops"] += number
        elif name.startswith("ICG"):
            figures["gates"] += number
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="store_true")
    parser.add_argument("stats", nargs="+")
    args = parser.parse_args()

    if not args.table:
        figures = count(args.stats[0])
        for key, value in figures.items():
            print(f"{key:8} {value:.1f}" if key == "area" else f"{key:8} {value}")
        print(f"slvt_pct {100.0 * figures['slvt'] / figures['cells']:.1f}")
        return

    rows = []
    for item in args.stats:
        label, path = item.split(":", 1)
        rows.append((label, count(path)))
    print(f"{'setting':16} {'cells':>8} {'logic':>8} {'flops':>7} {'gates':>6} {'macros':>7} {'area_um2':>10}")
    for label, figures in rows:
        print(f"{label:16} {figures['cells']:8} {figures['logic']:8} {figures['flops']:7} "
              f"{figures['gates']:6} {figures['macros']:7} {figures['area']:10.1f}")
    nearest = min(rows, key=lambda row: abs(row[1]["cells"] - 26000))
    print(f"nearest to 26000 cells: {nearest[0]}")


if __name__ == "__main__":
    main()
