#!/usr/bin/env python3
import re
import sys

PATTERNS = {
    "LIMIT": re.compile(r"LIMIT latency_cycles (\d+)$"),
    "LATENCY": re.compile(
        r"LATENCY (first_copy) port \d channel \d+ number \d+ cycles (\d+)$"
        r"|LATENCY (held_run) port \d channel \d+ held_line \d filler \d+ first \d+ records \d+"
        r" filler_cycles \d+ cycles (\d+) spacing \d+$"),
    "COUNT": re.compile(r"COUNT (first_copies|held_runs) (\d+) of (\d+)$"),
    "FIGURE": re.compile(r"FIGURE (latency_first_copy_cycles|latency_held_run_cycles) (-?\d+)$"),
    "PROBE": re.compile(r"PROBE END misses (\d+)$"),
}


def judge(path):
    problems = []
    limit = None
    worst = {"first_copy": None, "held_run": None}
    counts = {}
    figures = {}
    ended = False
    misses = 0

    try:
        lines = open(path, encoding="utf-8", errors="replace").read().splitlines()
    except OSError as error:
        return None, {}, [f"cannot read {path}: {error}"]

    for line in lines:
        line = line.strip()
        if line.startswith("MISS"):
            misses += 1
            if misses <= 10:
                problems.append(line)
            continue
        key = line.split(" ", 1)[0]
        if key not in PATTERNS:
            continue
        match = PATTERNS[key].match(line)
        if not match:
            problems.append(f"unparsed line: {line}")
            continue
        if key == "LIMIT":
            limit = int(match.group(1))
        elif key == "LATENCY":
            kind = match.group(1) or match.group(3)
            cycles = int(match.group(2) or match.group(4))
            if worst[kind] is None or cycles > worst[kind]:
                worst[kind] = cycles
        elif key == "COUNT":
            counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif key == "FIGURE":
            figures[match.group(1)] = int(match.group(2))
        elif key == "PROBE":
            ended = True

    if misses > 10:
        problems.append(f"{misses} misses in all")
    if not ended:
        problems.append("the probe did not reach its end")
    if limit is None:
        problems.append("no latency limit in the log")

    for kind, name, count in (("first_copy", "latency_first_copy_cycles", "first_copies"),
                              ("held_run", "latency_held_run_cycles", "held_runs")):
        measured, expected = counts.get(count, (0, 0))
        if count not in counts:
            problems.append(f"no count of {count}")
        elif measured == 0 or expected == 0:
            problems.append(f"no {count.replace('_', ' ')} seen")
        elif measured != expected:
            problems.append(f"{count.replace('_', ' ')}: {measured} measured of {expected}")
        if name not in figures:
            problems.append(f"missing figure {name}")
        elif worst[kind] != figures[name]:
            problems.append(f"figure {name} {figures[name]} differs from the worst measurement {worst[kind]}")
        elif limit is not None and figures[name] > limit:
            problems.append(f"{name} {figures[name]} above the limit of {limit}")
    return limit, figures, problems


def main():
    if len(sys.argv) != 2:
        print("usage: check_latency.py PROBE_LOG")
        print("LATENCY FAIL")
        return 1
    limit, figures, problems = judge(sys.argv[1])
    for name in ("latency_first_copy_cycles", "latency_held_run_cycles"):
        if name in figures:
            print(f"FIGURE {name} {figures[name]}")
    for problem in problems:
        print(problem)
    if problems:
        print("LATENCY FAIL")
        return 1
    print(f"limit {limit} cycles")
    print("LATENCY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
