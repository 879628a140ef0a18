#!/usr/bin/env python3
"""Hold the top's PLL keep-outs free of cells, rows and shapes below M8, from the report of flow/arb_top/place.tcl
or, for a routed database, of scripts/keepout_report.tcl."""
import json
import sys

TOLERANCE_UM = 0.001


def read_report(path):
    keepouts = []
    layers = None
    routed = None
    traced = None
    ended = False
    for number, line in enumerate(open(path).read().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if ended:
            raise ValueError(f"line {number} follows the end: {line}")
        kind = words[0]
        if kind == "layers":
            layers = words[1:]
        elif kind == "routed_nets" and len(words) == 2:
            routed = int(words[1])
        elif kind == "traced_nets" and len(words) == 2:
            traced = int(words[1])
        elif kind == "keepout" and len(words) == 5:
            keepouts.append({"box": [float(word) for word in words[1:]], "found": [], "checked": None})
        elif kind in ("cell", "row", "shape") and keepouts:
            keepouts[-1]["found"].append(line.strip())
        elif kind == "checked" and len(words) == 5 and keepouts:
            keepouts[-1]["checked"] = (int(words[1]), int(words[3]))
        elif kind == "end" and len(words) == 1:
            ended = True
        else:
            raise ValueError(f"line {number} is not understood: {line}")
    if not ended:
        raise ValueError("the report has no end line")
    if layers is None or routed is None:
        raise ValueError("the report lacks its layers or routed_nets line")
    return layers, routed, traced, keepouts


def main(targets_path, report_path):
    try:
        targets = json.load(open(targets_path))
        wanted = targets["keepouts"]
        wanted_layers = targets["keepout_layers"]
        layers, routed, traced, keepouts = read_report(report_path)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL keepout: {error}")
        return 1

    failures = 0
    inside = 0

    def expect(condition, message):
        nonlocal failures
        print(("ok   " if condition else "FAIL ") + "keepout " + message)
        failures += not condition

    expect(layers == wanted_layers, f"layers searched {' '.join(layers)}")
    # the placement report traces no signal wires, so only a report that traced every routed net may judge routing
    if traced is None:
        expect(routed == 0, f"database has no signal routing to trace ({routed} routed nets)")
    else:
        expect(traced == routed, f"signal wires and vias of {traced} of {routed} routed nets traced")
    for name, box in sorted(wanted.items()):
        match = [keepout for keepout in keepouts
                 if all(abs(have - want) <= TOLERANCE_UM for have, want in zip(keepout["box"], box))]
        if not match:
            expect(False, f"{name} {box} has a blockage in the database")
            continue
        keepout = match[0]
        if keepout["checked"] is None or keepout["checked"][0] == 0 or keepout["checked"][1] == 0:
            expect(False, f"{name} was searched (no instance or shape count)")
            continue
        instances, shapes = keepout["checked"]
        found = keepout["found"]
        inside += len(found)
        expect(not found, f"{name} {box} free of cells, rows and shapes on {layers[0]} to {layers[-1]} "
               f"({instances} instances and {shapes} shapes searched, {len(found)} inside{': ' + found[0] if found else ''})")
    print(f"{'FAIL' if failures else 'PASS'} keepout: {inside} cells, rows and shapes inside the keep-outs, limit 0"
          f"{f', {failures} failed items' if failures else ''}")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: check_keepout.py TARGETS_JSON KEEPOUT_REPORT")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
