#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0
FLAVORS = ("SL", "L", "R")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "specify", "endspecify", "defparam"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", ";", text)
    # escaped names may hold a semicolon, so they are kept whole
    return re.findall(r"(?:\\\S+\s|[^;\\])+", text)


def count(path):
    masters = Counter()
    modules = 0
    for statement in statements(open(path).read()):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            modules += 1
            continue
        if words[0] in KEYWORDS or words[0].startswith("`"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"statement not understood: {' '.join(words)[:120]}")
        masters[match.group(1)] += 1
    if modules == 0:
        raise ValueError("no module in the netlist")
    return modules, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    try:
        modules, masters = count(args.netlist)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"FAIL slvt {args.level}: cannot read {args.netlist}: {error}")
        return 1

    flavors = Counter()
    physical = Counter()
    others = Counter()
    for master, number in masters.items():
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(\w+)", master)
        if not match:
            others[master] += number
        elif match.group(2) not in FLAVORS:
            print(f"FAIL slvt {args.level}: cell {master} has no known threshold flavor")
            return 1
        elif PHYSICAL.match(match.group(1)):
            physical[re.sub(r"x\w*$", "", match.group(1))] += number
        else:
            flavors[match.group(2)] += number

    cells = sum(flavors.values())
    if cells == 0:
        print(f"FAIL slvt {args.level}: no standard cells in {args.netlist}")
        return 1
    if modules > 1:
        print(f"note  {modules} modules in the netlist, each instance counted once")
    share = 100.0 * flavors["SL"] / cells
    print(f"cells {cells}: SLVT {flavors['SL']}, LVT {flavors['L']}, RVT {flavors['R']}")
    print(f"excluded physical cells: {', '.join(f'{name} {n}' for name, n in sorted(physical.items())) or 'none'}")
    print(f"excluded blocks: {', '.join(f'{name} {n}' for name, n in sorted(others.items())) or 'none'}")
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"{verdict} slvt {args.level}: SLVT share {share:.1f}% of {cells} cells, limit {args.limit_pct:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
