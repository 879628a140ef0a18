#!/usr/bin/env python3
import re
import sys

DECODERS = 4
NUMBER = r"(-?[0-9.]+)"


def main():
    if len(sys.argv) != 2:
        print("usage: check_clock_tree.py CLOCK_TREE_REPORT")
        return 1
    path = sys.argv[1]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL clock_tree: cannot read {path}: {error}")
        return 1

    problems = []
    fields = {}
    clocks = {}
    counts = {}
    decoders = {}
    cross = None
    ended = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if ended:
            problems.append(f"line {number} follows the end")
        elif words[0] in ("level", "corner", "parasitics", "unit"):
            fields[words[0]] = " ".join(words[1:])
        elif match := re.fullmatch(rf"clock (\S+) registers (\d+) mean {NUMBER} min {NUMBER} max {NUMBER} skew {NUMBER}", line):
            clocks[match.group(1)] = [int(match.group(2))] + [float(value) for value in match.groups()[2:]]
        elif match := re.fullmatch(r"clock (\S+) registers 0", line):
            clocks[match.group(1)] = [0]
        elif match := re.fullmatch(r"(unclocked|several_clocks) (\d+)", line):
            counts[match.group(1)] = int(match.group(2))
        elif match := re.fullmatch(rf"decoder (\S+) pin {NUMBER} insertion {NUMBER} registers {NUMBER} own_skew {NUMBER}", line):
            decoders[match.group(1)] = [float(value) for value in match.groups()[1:]]
        elif match := re.fullmatch(r"decoder (\S+) pin none", line):
            problems.append(f"no clock reaches {match.group(1)}/clk_core")
        elif match := re.fullmatch(rf"cross_level clk_core min {NUMBER} max {NUMBER} skew {NUMBER}", line):
            cross = [float(value) for value in match.groups()]
        elif words == ["end"]:
            ended = True
        else:
            problems.append(f"line {number} is not understood: {line}")

    if not ended:
        problems.append("the report has no end line")
    if fields.get("corner") != "SS":
        problems.append(f"corner {fields.get('corner')}, SS expected")
    if not any(figures[0] for figures in clocks.values()):
        problems.append("no clock reaches a register")
    for kind, meaning in (("unclocked", "have no clock arrival"), ("several_clocks", "are reached by more than one clock")):
        if kind not in counts:
            problems.append(f"no count of registers that {meaning}")
        elif counts[kind]:
            problems.append(f"{counts[kind]} registers {meaning}")
    if fields.get("level") == "arb_top":
        if len(decoders) != DECODERS:
            problems.append(f"{len(decoders)} decoder clock pins measured, {DECODERS} expected")
        if cross is None:
            problems.append("no cross-level figure")

    print(f"{fields.get('level')} at {fields.get('corner')}, {fields.get('parasitics')}")
    for clock, figures in sorted(clocks.items()):
        if figures[0]:
            count, mean, low, high, skew = figures
            print(f"{clock}: {count} registers, arrival mean {mean:.4f} ns, {low:.4f} to {high:.4f} ns, skew {skew:.4f} ns")
    for name, (pin, insertion, registers, own_skew) in sorted(decoders.items()):
        offset = registers - clocks.get("clk_core", [0, 0.0])[1] if clocks.get("clk_core", [0])[0] else float("nan")
        print(f"{name}: pin {pin:.4f} ns + insertion {insertion:.4f} ns = {registers:.4f} ns "
              f"({offset:+.4f} ns from the top's mean), own skew {own_skew:.4f} ns")
    if cross:
        print(f"cross-level clk_core: {cross[0]:.4f} to {cross[1]:.4f} ns, skew {cross[2]:.4f} ns")
    for problem in problems:
        print(f"problem  {problem}")
    if problems:
        print(f"FAIL clock_tree {fields.get('level')}: {len(problems)} problems, the figures are incomplete")
        return 1
    worst = max([figures[4] for figures in clocks.values() if figures[0]] + ([cross[2]] if cross else []))
    print(f"PASS clock_tree {fields.get('level')}: worst skew {worst:.4f} ns, no skew limit in the specification")
    return 0


if __name__ == "__main__":
    sys.exit(main())
