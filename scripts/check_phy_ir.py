#!/usr/bin/env python3
"""Judge the static IR drop at the PHY supply pins from the report of flow/arb_top/ir_phy.tcl."""
import re
import sys

LIMIT_PCT = 2.0


def main(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL phy_ir: cannot read {path}: {error}")
        return 1
    values = {}
    nets = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        words = line.split()
        if words[0] in ("supply_v", "phy_current_a", "limit_mv") and len(words) == 2:
            try:
                values[words[0]] = float(words[1])
            except ValueError:
                print(f"FAIL phy_ir: line {number} has no number: {line}")
                return 1
        elif words[0] == "sources":
            values["sources"] = " ".join(words[1:])
        elif match := re.fullmatch(r"net (\w+) phy_nodes (\d+) worst_drop_mv (-?[0-9.]+) at (\S+ \S+)", line.strip()):
            nets[match[1]] = (int(match[2]), float(match[3]), match[4])
        else:
            print(f"FAIL phy_ir: line {number} is not understood: {line}")
            return 1
    missing = [key for key in ("supply_v", "phy_current_a", "limit_mv", "sources") if key not in values]
    missing += [net for net in ("VDD", "VSS") if net not in nets]
    if missing:
        print(f"FAIL phy_ir: the report lacks {', '.join(missing)}")
        return 1
    if abs(values["phy_current_a"] - 0.050) > 1e-9:
        print(f"FAIL phy_ir: the phy draws {values['phy_current_a']} A, not 0.050 A")
        return 1
    limit_mv = values["supply_v"] * LIMIT_PCT * 10
    failed = False
    for net, (nodes, drop_mv, where) in sorted(nets.items()):
        if nodes < 1 or drop_mv < 0:
            print(f"FAIL phy_ir: {net} has no node on the phy's supply pins")
            failed = True
            continue
        percent = 100 * drop_mv / (values["supply_v"] * 1000)
        verdict = "ok" if drop_mv <= limit_mv else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} phy_ir {net}: {drop_mv:.2f} mV ({percent:.2f}%) at ({where}), limit {limit_mv:.1f} mV "
              f"at {values['supply_v']} V, {values['sources']}")
    worst = max(drop_mv for _, drop_mv, _ in nets.values())
    print(f"{'FAIL' if failed else 'PASS'} phy_ir: worst drop {worst:.2f} mV at the phy supply pins, limit {limit_mv:.1f} mV")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_phy_ir.py IR_PHY_REPORT")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
