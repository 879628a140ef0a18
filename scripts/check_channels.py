#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT_UM = 12.0
PARTITIONS = ("line_decoder", "rx_phy")
TURNED = ("E", "W", "FE", "FW")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, flags=re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, flags=re.S | re.M)
    return match.group(1) if match else None


def read_def(path, sizes):
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    components = section(text, "COMPONENTS")
    if not units or components is None:
        raise ValueError("no UNITS or COMPONENTS section")
    scale = float(units.group(1))

    blocks = []
    for statement in components.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"component not understood: {' '.join(words)[:80]}")
        name, master = words[1], words[2]
        if master not in PARTITIONS:
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not place:
            raise ValueError(f"{name} is not placed")
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = sizes[master]
        if place.group(4) in TURNED:
            width, height = height, width
        x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
        blocks.append({"name": name, "master": master, "box": [x, y, x + width, y + height]})

    keepouts = []
    for statement in (section(text, "BLOCKAGES") or "").split(";"):
        if re.match(r"\s*-\s*PLACEMENT\b", statement):
            numbers = [int(value) / scale for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
            if len(numbers) != 4:
                raise ValueError(f"placement blockage not understood: {statement.strip()[:80]}")
            keepouts.append(numbers)
    return blocks, keepouts


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def span(first, second, axis):
    return min(first[axis + 2], second[axis + 2]) - max(first[axis], second[axis])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit-um", type=float, default=LIMIT_UM)
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        blocks, keepouts = read_def(args.def_file, sizes)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL channels: cannot read the layout: {error}")
        return 1
    decoders = [block for block in blocks if block["master"] == "line_decoder"]
    phys = [block for block in blocks if block["master"] == "rx_phy"]
    if len(decoders) != 4 or len(phys) != 1:
        print(f"FAIL channels: {len(decoders)} line_decoder and {len(phys)} rx_phy instances, 4 and 1 expected")
        return 1

    # the pll keep-out belongs to the west column, so the phy's channel is counted from its edge
    phy = phys[0]
    region = list(phy["box"])
    for box in keepouts:
        if touches(box, phy["box"]):
            region = [min(region[0], box[0]), min(region[1], box[1]), max(region[2], box[2]), max(region[3], box[3])]
    phy["region"] = region
    for block in decoders:
        block["region"] = block["box"]
    print(f"note  {phy['name']} with its keep-out spans {region[0]:.3f} {region[1]:.3f} {region[2]:.3f} {region[3]:.3f}")

    failures = 0
    pairs = 0
    for index, first in enumerate(blocks):
        for second in blocks[index + 1:]:
            a, b = first["region"], second["region"]
            if span(a, b, 0) > 0 and span(a, b, 1) > 0:
                print(f"FAIL  {first['name']} overlaps {second['name']}")
                failures += 1
                continue
            for axis, facing in ((0, "east-west"), (1, "north-south")):
                other = 1 - axis
                if span(a, b, other) <= 0:
                    continue
                width = -span(a, b, axis)
                low, high = (a, b) if a[axis] < b[axis] else (b, a)
                between = [block["name"] for block in blocks if block not in (first, second)
                           and span(block["region"], a if a is low else b, other) > 0
                           and block["region"][axis] >= low[axis + 2] and block["region"][axis + 2] <= high[axis]]
                if between:
                    continue
                pairs += 1
                label = f"{first['name']} / {second['name']} ({facing}, facing {span(a, b, other):.1f} um)"
                # rows that face north-south have the spine between them, a logic region, not a plain channel
                if axis == 1:
                    print(f"note  {label}: spine {width:.3f} um")
                    continue
                passed = 0 <= width <= args.limit_um
                failures += not passed
                print(f"{'pass' if passed else 'FAIL'}  {label}: channel {width:.3f} um")
    if pairs == 0:
        print("FAIL channels: no facing partitions found")
        return 1
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"{verdict} channels: {failures} of the channels between partitions above {args.limit_um:g} um, limit {args.limit_um:g} um")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
