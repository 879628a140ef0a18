#!/usr/bin/env python3
import re
import sys

SIGNAL = re.compile(r"XPROP signal (\S+) phase (\S+) edges (\d+) unknown (\d+) nonzero (\d+)$")
DATA = re.compile(r"XPROP data phase (\S+) (.*)$")


def main():
    if len(sys.argv) != 3:
        print("usage: check_xprop.py NAME LOG")
        return 1
    name, path = sys.argv[1:]
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        print(f"FAIL xprop {name}: cannot read {path}: {error}")
        return 1

    problems = []
    monitors = None
    ended = False
    signals = {}
    for line in lines:
        line = line.strip()
        if not line.startswith("XPROP"):
            continue
        if match := re.fullmatch(r"XPROP MONITORS (\d+)", line):
            monitors = int(match.group(1))
        elif match := SIGNAL.fullmatch(line):
            signal, phase, edges, unknown, nonzero = match.groups()
            signals.setdefault(signal, []).append((phase, int(edges), int(unknown), int(nonzero)))
        elif match := DATA.fullmatch(line):
            print(f"note  {match.group(1)}: {match.group(2)}")
        elif line.startswith("XPROP unknown"):
            print(line[6:])
        elif line.startswith("XPROP MISS"):
            problems.append(line[6:])
        elif match := re.fullmatch(r"XPROP END misses (\d+)", line):
            ended = True
        else:
            problems.append(f"unparsed line: {line}")

    if not ended:
        problems.append("the run did not reach its end")
    if monitors is None or monitors != len(signals):
        problems.append(f"{len(signals)} signals reported, {monitors} monitors declared")
    edges_total = 0
    unknown_total = 0
    for signal, phases in sorted(signals.items()):
        for phase, edges, unknown, nonzero in phases:
            edges_total += edges
            unknown_total += unknown
            if edges == 0:
                problems.append(f"{signal} was not sampled after {phase}")
            verdict = "pass" if unknown == 0 and edges > 0 else "FAIL"
            print(f"{verdict}  {signal} after {phase}: {unknown} unknown of {edges} edges, {nonzero} high")
    if unknown_total:
        problems.append(f"{unknown_total} unknown samples")
    for problem in problems:
        print(f"problem  {problem}")
    if problems:
        print(f"FAIL xprop {name}: {unknown_total} unknown control output samples of {edges_total} edges, limit 0")
        return 1
    print(f"PASS xprop {name}: 0 unknown control output samples of {edges_total} edges over {len(signals)} outputs, limit 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
