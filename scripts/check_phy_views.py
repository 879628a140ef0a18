#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

WIDTH = 90.0
HEIGHT = 40.0
NORTH_WEST_HALF = 45.0
CLOCK_TO_OUT_PS = (40.0, 180.0)
CORNERS = ("ss", "tt", "ff")
SERIAL = re.compile(r"^(rx_p|rx_n)\[\d+\]$|^refclk_[pn]$")
UNTIMED = re.compile(r"^(lock|lane_en)\[\d+\]$|^rst_n$")
LANE_WIDTH = {"rx_valid": 1, "rx_sof": 1, "rx_eof": 1, "rx_err": 1, "rx_bytes": 3, "rx_data": 64}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, args):
        nonlocal position
        node = Group(kind, args)
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                node.attributes[name] = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
                continue
            if tokens[position + 1] != "(":
                raise ValueError(f"unexpected token {tokens[position + 1]!r} after {name!r}")
            close = tokens.index(")", position)
            values = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
            position = close + 1
            if tokens[position] == "{":
                position += 1
                node.groups.append(group(name, values))
            else:
                node.attributes[name] = values
                if tokens[position] == ";":
                    position += 1
        position += 1
        return node

    if tokens[0] != "library" or tokens[1] != "(":
        raise ValueError("not a Liberty library")
    close = tokens.index(")")
    position = close + 2
    return group("library", tokens[2:close])


def liberty_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pin.attributes.setdefault("direction", bus.attributes.get("direction"))
            pins[pin.args[0]] = pin
    return pins


def table_values(group):
    values = group.attributes.get("values", [])
    return [float(number) for row in values for number in row.split(",")]


def check_lib(corner, path, lef_pins, misses):
    library = parse_liberty(Path(path).read_text())
    where = f"{corner} ({path})"
    if library.attributes.get("time_unit") != "1ps":
        misses.append(f"{where}: time_unit is {library.attributes.get('time_unit')}, expected 1ps")
    if library.attributes.get("capacitive_load_unit") != ["1", "ff"]:
        misses.append(f"{where}: capacitive_load_unit is not 1 fF")
    cells = [cell for cell in library.children("cell") if cell.args[0] == "rx_phy"]
    if len(cells) != 1:
        misses.append(f"{where}: no single cell rx_phy")
        return None
    pins = liberty_pins(cells[0])

    for name in sorted(set(lef_pins) ^ set(pins)):
        misses.append(f"{where}: pin {name} is in only one of LEF and Liberty")

    delays = []
    for name, pin in sorted(pins.items()):
        if name in lef_pins and pin.attributes.get("direction") != lef_pins[name]:
            misses.append(f"{where}: {name} is {pin.attributes.get('direction')} here, {lef_pins[name]} in the LEF")
        arcs = pin.children("timing")
        bus = name.split("[")[0]
        if bus not in LANE_WIDTH:
            if arcs:
                misses.append(f"{where}: {name} has a timing arc, expected none")
            continue
        lane = int(name.split("[")[1].rstrip("]")) // LANE_WIDTH[bus]
        if len(arcs) != 1:
            misses.append(f"{where}: {name} has {len(arcs)} timing arcs, expected one")
            continue
        arc = arcs[0]
        if arc.attributes.get("related_pin") != f"rx_clk[{lane}]" or arc.attributes.get("timing_type") != "rising_edge":
            misses.append(f"{where}: {name} is not launched on the rising edge of rx_clk[{lane}]")
        for kind in ("cell_rise", "cell_fall"):
            tables = arc.children(kind)
            if not tables:
                misses.append(f"{where}: {name} has no {kind}")
                continue
            values = table_values(tables[0])
            delays += values
            low, high = CLOCK_TO_OUT_PS
            if not values or min(values) < low or max(values) > high:
                misses.append(f"{where}: {name} {kind} {min(values, default=0):.1f} to {max(values, default=0):.1f} ps, "
                              f"outside {low:.0f} to {high:.0f} ps")
    return (min(delays), max(delays)) if delays else None


def check_lef(path, misses):
    text = Path(path).read_text()
    macro = re.search(r"MACRO\s+rx_phy\b(.*?)END\s+rx_phy\b", text, flags=re.S)
    if not macro:
        misses.append(f"{path}: no MACRO rx_phy")
        return {}
    body = macro.group(1)
    if not re.search(r"CLASS\s+BLOCK\s*;", body):
        misses.append(f"{path}: rx_phy is not CLASS BLOCK")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size or (float(size.group(1)), float(size.group(2))) != (WIDTH, HEIGHT):
        misses.append(f"{path}: size {size.groups() if size else 'missing'}, expected {WIDTH} by {HEIGHT}")

    pins = {}
    for match in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\s", body, flags=re.S):
        name, pin = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin).group(1).lower()
        use = re.search(r"USE\s+(\w+)", pin)
        rects = [tuple(map(float, m.groups())) for m in re.finditer(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin)]
        layers = set(re.findall(r"LAYER\s+(\w+)", pin))
        if use and use.group(1) in ("POWER", "GROUND"):
            if layers != {"M8"}:
                misses.append(f"{path}: supply pin {name} on {sorted(layers)}, expected M8")
            continue
        pins[name] = direction
        if not rects:
            misses.append(f"{path}: pin {name} has no shape")
            continue
        if SERIAL.match(name):
            if not all(box[1] == 0.0 for box in rects):
                misses.append(f"{path}: serial pin {name} is not on the south face")
        elif not all(box[3] == HEIGHT and 0.0 <= box[0] and box[2] <= NORTH_WEST_HALF for box in rects):
            misses.append(f"{path}: parallel pin {name} is not on the west half of the north face")
    if not pins:
        misses.append(f"{path}: no signal pins")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", default="views/rx_phy.lef")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE")
    options = parser.parse_args()
    libs = {corner: f"views/rx_phy_{corner}.lib" for corner in CORNERS}
    for entry in options.lib:
        corner, _, path = entry.partition("=")
        if corner not in libs:
            parser.error(f"unknown corner {corner}")
        libs[corner] = path

    misses = []
    try:
        lef_pins = check_lef(options.lef, misses)
        figures = {corner: check_lib(corner, path, lef_pins, misses) for corner, path in libs.items()}
    except (OSError, ValueError, IndexError, AttributeError) as error:
        print(f"FAIL: cannot read the views: {error}")
        return 1

    for corner, span in figures.items():
        if span:
            print(f"{corner}: clock-to-out {span[0]:.1f} to {span[1]:.1f} ps")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"FAIL: rx_phy views, {len(misses)} misses, clock-to-out limit {CLOCK_TO_OUT_PS[0]:g} to {CLOCK_TO_OUT_PS[1]:g} ps")
        return 1
    print(f"PASS: rx_phy {WIDTH:g} x {HEIGHT:g} um, {len(lef_pins)} signal pins on their faces, "
          f"clock-to-out within {CLOCK_TO_OUT_PS[0]:g} to {CLOCK_TO_OUT_PS[1]:g} ps at {', '.join(CORNERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
