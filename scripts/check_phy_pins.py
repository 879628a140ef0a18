#!/usr/bin/env python3
"""Each serial input of the PHY must reach its PHY pin by overlapping pin shapes on one layer, with no other load,
since those nets have no wire for extraction to see."""
import argparse
import re
import sys

PORTS = [f"phy_rx_{side}[{lane}]" for side in "pn" for lane in range(4)] + ["phy_refclk_p", "phy_refclk_n"]


def lef_pins(path):
    pins = {}
    name = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            name, layer = words[1], None
            pins[name] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT" and layer:
            pins[name].append((layer, *[float(word) for word in words[1:5]]))
    return pins


def def_section(lines, title):
    inside = False
    statement = ""
    for line in lines:
        if line.startswith(title + " "):
            inside = True
            continue
        if inside and line.startswith("END " + title):
            return
        if inside:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                yield statement.strip()
                statement = ""


def overlap(first, second):
    return first[0] == second[0] and first[1] < second[3] and second[1] < first[3] and first[2] < second[4] \
        and second[2] < first[4]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="the PHY's LEF")
    parser.add_argument("--instance", default="u_phy")
    args = parser.parse_args()

    lines = open(args.def_file).read().splitlines()
    units = next((float(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        print("FAIL phy_pins: the DEF has no UNITS line")
        return 1
    pins = lef_pins(args.lef)

    placement = None
    for statement in def_section(lines, "COMPONENTS"):
        words = statement.split()
        if len(words) > 2 and words[1] == args.instance:
            found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if found:
                placement = (int(found.group(1)) / units, int(found.group(2)) / units, found.group(3))
    if placement is None or placement[2] != "N":
        print(f"FAIL phy_pins: {args.instance} is not placed in orientation N ({placement})")
        return 1

    ports = {}
    for statement in def_section(lines, "PINS"):
        words = statement.split()
        if len(words) > 1 and words[1] in PORTS:
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            fixed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ", statement + " ")
            if not layer or not fixed:
                print(f"FAIL phy_pins: {words[1]} has no layer shape or no north-facing place: {statement[:120]}")
                return 1
            x, y = int(fixed.group(1)), int(fixed.group(2))
            box = [int(value) for value in layer.groups()[1:]]
            ports[words[1]] = (layer.group(1), (x + box[0]) / units, (y + box[1]) / units, (x + box[2]) / units,
                               (y + box[3]) / units)

    nets = {}
    for statement in def_section(lines, "NETS"):
        words = statement.split()
        if len(words) > 1 and words[1] in PORTS:
            nets[words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement)

    failures = 0
    for port in PORTS:
        if port not in ports or port not in nets:
            print(f"FAIL  {port}: no pin or no net in the DEF")
            failures += 1
            continue
        terms = nets[port]
        phy_terms = [term for instance, term in terms if instance == args.instance]
        if len(terms) != 2 or len(phy_terms) != 1 or ("PIN", port) not in terms:
            print(f"FAIL  {port}: the net joins {terms}, not the port and one PHY pin")
            failures += 1
            continue
        shapes = [(layer, placement[0] + x1, placement[1] + y1, placement[0] + x2, placement[1] + y2)
                  for layer, x1, y1, x2, y2 in pins.get(phy_terms[0], [])]
        if not any(overlap(ports[port], shape) for shape in shapes):
            print(f"FAIL  {port}: port shape {ports[port]} does not overlap {args.instance}/{phy_terms[0]} {shapes}")
            failures += 1
            continue
        print(f"ok    {port}: overlaps {args.instance}/{phy_terms[0]} on {ports[port][0]}")
    if failures:
        print(f"FAIL phy_pins: {failures} of {len(PORTS)} serial inputs do not reach their PHY pin by overlap")
        return 1
    print(f"PASS phy_pins: {len(PORTS)} of {len(PORTS)} serial inputs overlap their PHY pin with no other load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
