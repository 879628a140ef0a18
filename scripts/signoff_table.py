#!/usr/bin/env python3
"""Write runs/signoff.csv from the report.json of each level's sign-off run and the project checks' log."""
import argparse
import csv
import json
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, help="LEVEL=path/to/report.json")
    parser.add_argument("--checks", required=True, help="log of make signoff-checks")
    parser.add_argument("--check-names", required=True, help="the targets that signoff-checks runs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    rows = []
    for entry in args.report:
        level, _, path = entry.partition("=")
        report = json.loads(Path(path).read_text())
        rows.append([level, "verdict", report["verdict"], "", "signoff " + report["version"]])
        for name in report["not_run"]:
            rows.append([level, name, "not run", "", ""])
        for name, check in report["checks"].items():
            failed = [item for item in check["items"] if item["status"] != "pass"]
            text = "; ".join(f"{item['name']}: {item['text']}" for item in failed[:3])
            figures = " ".join(f"{key}={value}" for key, value in sorted(check.get("figures", {}).items()))
            rows.append([level, name, check["status"], figures, text])

    # the project checks: signoff-checks ends by naming the targets that failed
    names = args.check_names.split()
    verdict = [line for line in Path(args.checks).read_text().splitlines()
               if re.match(r"^(PASS|FAIL) signoff-checks", line)]
    if not verdict or not names:
        print(f"FAIL no verdict of signoff-checks in {args.checks}")
        return 1
    failed = verdict[-1].partition(":")[2].split() if verdict[-1].startswith("FAIL") else []
    unknown = [name for name in failed if name not in names]
    if unknown:
        print(f"FAIL failed checks not among the names given: {unknown}")
        return 1
    for name in names:
        rows.append(["project", name, "fail" if name in failed else "pass", "", ""])

    with open(args.out, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["level", "check", "status", "figures", "detail"])
        writer.writerows(rows)
    print(f"wrote {args.out}: {len(rows)} rows at commit {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
