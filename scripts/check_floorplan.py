#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys

REQUIRED = ["level", "die", "core", "core_area_um2", "utilization_pct", "unplaced", "max_routing_layer",
            "scan_chains", "macros", "pins", "supply_pins"]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def side_distance(box, core, side):
    return {"N": core[3] - box[3], "S": box[1] - core[1], "E": core[2] - box[2], "W": box[0] - core[0]}[side]


def faces_centre(box, core, side):
    centre_x = (core[0] + core[2]) / 2
    centre_y = (core[1] + core[3]) / 2
    return {"N": centre_y > box[3], "S": centre_y < box[1], "E": centre_x > box[2], "W": centre_x < box[0]}[side]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def gap(first, second):
    horizontal = max(second[0] - first[2], first[0] - second[2])
    vertical = max(second[1] - first[3], first[1] - second[3])
    return max(horizontal, vertical)


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            self.failures += 1


def check_pins(check, report, targets, max_layer):
    pins = report["pins"]
    check.expect(len(pins) > 0, f"{len(pins)} signal pins placed")
    unplaced = [pin["name"] for pin in pins if pin["side"] is None]
    check.expect(not unplaced, f"every pin has a shape ({len(unplaced)} without)")
    wanted = targets.get("pin_side")
    if wanted:
        wrong = [pin["name"] for pin in pins if pin["side"] != wanted]
        check.expect(not wrong, f"every pin on the {wanted} face ({len(wrong)} elsewhere, e.g. {wrong[:3]})")
    high = [pin["name"] for pin in pins if layer_number(pin["layer"]) is None
            or (max_layer and layer_number(pin["layer"]) > max_layer)]
    check.expect(not high, f"pin layers within the routing layers ({len(high)} above)")

    order = targets.get("pin_order")
    if order and wanted:
        along = "x" if wanted in "NS" else "y"
        ranks = []
        unmatched = []
        for pin in sorted((pin for pin in pins if pin["side"] == wanted), key=lambda pin: pin[along]):
            rank = next((index for index, pattern in enumerate(order) if fnmatch.fnmatchcase(pin["name"], pattern)), None)
            if rank is None:
                unmatched.append(pin["name"])
            else:
                ranks.append((rank, pin["name"]))
        check.expect(not unmatched, f"every pin belongs to a group of the order ({unmatched[:3]})")
        backwards = [(before[1], after[1]) for before, after in zip(ranks, ranks[1:]) if after[0] < before[0]]
        check.expect(not backwards, f"pin groups in order {' '.join(order)} ({len(backwards)} out of order, "
                     f"e.g. {backwards[:2]})")

    layer = targets.get("supply_pin_layer")
    if layer:
        for net in ("VDD", "VSS"):
            shapes = sum(item["shapes"] for item in report["supply_pins"] if item["net"] == net and item["layer"] == layer)
            check.expect(shapes > 0, f"{net} has {shapes} pin shapes on {layer}")


def check_macros(check, report, targets):
    core = report["core"]
    macros = report["macros"]
    tolerance = targets.get("flush_tolerance_um", 0.0)
    for macro in macros:
        check.expect(macro["status"] in ("FIRM", "LOCKED", "COVER"), f"{macro['name']} fixed ({macro['status']})")
        inside = macro["box"][0] >= core[0] and macro["box"][1] >= core[1] and \
            macro["box"][2] <= core[2] and macro["box"][3] <= core[3]
        check.expect(inside, f"{macro['name']} inside the core")
    for first_index, first in enumerate(macros):
        for second in macros[first_index + 1:]:
            check.expect(not overlaps(first["box"], second["box"]), f"{first['name']} clear of {second['name']}")

    rules = targets.get("macros", [])
    claimed = set()
    for rule in rules:
        candidates = [macro for macro in macros if macro["master"] == rule["master"]]
        pick = rule.get("pick", "only")
        if pick == "westmost":
            candidates = sorted(candidates, key=lambda macro: macro["box"][0])[:1]
        elif pick == "eastmost":
            candidates = sorted(candidates, key=lambda macro: -macro["box"][2])[:1]
        elif pick == "only":
            check.expect(len(candidates) == 1, f"exactly one {rule['master']} ({len(candidates)} found)")
            candidates = candidates[:1]
        elif pick == "name":
            candidates = [macro for macro in candidates if fnmatch.fnmatchcase(macro["name"], rule["name"])]
        if not candidates:
            check.expect(False, f"a {rule['master']} for the {pick} rule")
            continue
        for macro in candidates:
            claimed.add(macro["name"])
            label = f"{macro['name']} ({pick} {rule['master']})"
            if "orient" in rule:
                check.expect(macro["orient"] == rule["orient"], f"{label} stands {rule['orient']} ({macro['orient']})")
            for side in rule.get("flush", []):
                distance = side_distance(macro["box"], core, side)
                check.expect(0 <= distance <= tolerance,
                             f"{label} flush with the {side} face of the core ({distance:.3f} um, "
                             f"at most {tolerance})")
            if "pin_side" in rule:
                check.expect(macro["pin_side"] == rule["pin_side"],
                             f"{label} pins on its {rule['pin_side']} side ({macro['pin_side']})")
            if rule.get("pins_face_logic"):
                check.expect(faces_centre(macro["box"], core, macro["pin_side"]),
                             f"{label} pins ({macro['pin_side']}) face the middle of the core")
            if "half" in rule:
                middle = (core[0] + core[2]) / 2
                centre = (macro["box"][0] + macro["box"][2]) / 2
                inside = centre < middle if rule["half"] == "W" else centre > middle
                check.expect(inside, f"{label} in the {rule['half']} half")
    if rules:
        loose = [macro["name"] for macro in macros if macro["name"] not in claimed]
        check.expect(not loose, f"every macro placed by a rule ({loose})")


def check_keepouts(check, report, targets):
    for keepout in report.get("keepouts", []):
        for kind in ("cells", "macros", "rows"):
            check.expect(keepout[kind] == 0, f"keep-out {keepout['name']} holds {keepout[kind]} {kind}")
    named = set(targets.get("keepouts", {}))
    found = {keepout["name"] for keepout in report.get("keepouts", [])}
    check.expect(named <= found, f"every keep-out of the targets is in the report ({sorted(named - found)} missing)")

    for channel in targets.get("channels", []):
        boxes = []
        for pattern in channel["between"]:
            matches = [macro["box"] for macro in report["macros"] if fnmatch.fnmatchcase(macro["name"], pattern)]
            check.expect(len(matches) == 1, f"channel end {pattern} names one block ({len(matches)})")
            boxes.extend(matches[:1])
        if len(boxes) == 2:
            width = gap(*boxes)
            limit = channel.get("max_um", targets.get("max_channel_um", 12.0))
            check.expect(0 <= width <= limit, f"channel {' / '.join(channel['between'])} {width:.3f} um, at most {limit}")


def check_scan(check, report, targets, require):
    stitched = [chain for chain in report["scan_chains"] if chain["to"] and chain["flops"] > 0]
    wanted = targets.get("scan_chains")
    if not stitched:
        if require:
            check.expect(False, "scan chains stitched (not stitched)")
        else:
            print("note  scan chains not stitched")
        return
    check.expect(wanted is None or len(stitched) == wanted, f"{len(stitched)} scan chains, {wanted} wanted")
    lengths = [chain["flops"] for chain in stitched]
    print(f"note  chain lengths {lengths}, {report.get('scan_flops')} scan flops of {report.get('flops')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("report")
    parser.add_argument("--targets")
    parser.add_argument("--require-scan", action="store_true")
    args = parser.parse_args()

    try:
        with open(args.report) as file:
            report = json.load(file)
        with open(args.targets or f"flow/{args.level}/targets.json") as file:
            targets = json.load(file)
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot read the report or the targets: {error}")
        return 1

    check = Check()
    missing = [key for key in REQUIRED if key not in report]
    if missing:
        print(f"FAIL  report lacks {missing}")
        return 1
    check.expect(report["level"] == args.level, f"report is of {args.level} ({report['level']})")
    check.expect(report["unplaced"] == 0, f"every instance placed ({report['unplaced']} unplaced)")

    target = targets["utilization_pct"]
    tolerance = targets["utilization_tolerance_pct"]
    utilization = report["utilization_pct"]
    check.expect(abs(utilization - target) <= tolerance,
                 f"utilization {utilization:.2f}% within {target} +- {tolerance}%")

    max_layer = layer_number(report["max_routing_layer"])
    wanted_layer = layer_number(targets["max_routing_layer"])
    check.expect(max_layer is not None and max_layer <= wanted_layer,
                 f"highest routing layer {report['max_routing_layer']}, at most {targets['max_routing_layer']}")

    check_pins(check, report, targets, wanted_layer)
    check_macros(check, report, targets)
    check_keepouts(check, report, targets)
    check_scan(check, report, targets, args.require_scan)

    print(f"{args.level}: {'floorplan check passed' if check.failures == 0 else f'{check.failures} failures'}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
