#!/usr/bin/env python3
import argparse
import json
import sys

KEYS = ("level", "core_area_um2", "unplaced", "cell_area_um2", "tap_area_um2", "fill_area_um2", "macro_area_um2",
        "cell_count", "macro_count")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--targets", default="flow/line_decoder/targets.json")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        targets = json.load(open(args.targets))
        target = float(targets["utilization_pct"])
        tolerance = float(targets["utilization_tolerance_pct"])
        missing = [key for key in KEYS if key not in report]
        if missing:
            raise ValueError(f"the report lacks {', '.join(missing)}")
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL utilization: cannot read the report or the targets: {error}")
        return 1

    level = report["level"]
    core = report["core_area_um2"]
    if core <= 0 or report["cell_count"] == 0 or report["macro_count"] == 0:
        print(f"FAIL utilization {level}: core {core} um2, {report['cell_count']} cells, {report['macro_count']} macros")
        return 1
    if report["unplaced"]:
        print(f"FAIL utilization {level}: {report['unplaced']} instances unplaced")
        return 1

    used = report["cell_area_um2"] + report["tap_area_um2"] + report["macro_area_um2"]
    utilization = 100.0 * used / core
    without_taps = 100.0 * (used - report["tap_area_um2"]) / core
    print(f"core {core:.1f} um2: cells {report['cell_area_um2']:.1f}, taps {report['tap_area_um2']:.1f}, "
          f"macros {report['macro_area_um2']:.1f}, fill and decap {report['fill_area_um2']:.1f} um2 (not counted)")
    print(f"note  without taps {without_taps:.2f}%")
    verdict = "PASS" if abs(utilization - target) <= tolerance else "FAIL"
    print(f"{verdict} utilization {level}: {utilization:.2f}% of the core, limit {target:g} +- {tolerance:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
