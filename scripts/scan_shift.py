#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
PERIOD_NS = 10
FLAVORS = ("R", "L", "SL")
RESET_PORT = re.compile(r"^rst\w*_n$")


class Failure(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name


def read_chains(path):
    try:
        data = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read the chain file {path}: {error}")
    if not isinstance(data, dict) or not isinstance(data.get("chains"), list) or not data["chains"]:
        raise Failure(f"{path} has no list of chains")
    for index, chain in enumerate(data["chains"]):
        for key, kind in (("scan_in", str), ("scan_out", str), ("length", int), ("inversions", int), ("flops", list)):
            if not isinstance(chain.get(key), kind):
                raise Failure(f"chain {index} of {path} lacks {key}")
        if chain["length"] < 1 or chain["inversions"] < 0:
            raise Failure(f"chain {index} of {path} has length {chain['length']}, inversions {chain['inversions']}")
        if len(chain["flops"]) != chain["length"]:
            raise Failure(f"chain {chain['scan_in']} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    return data


def read_netlist(path):
    try:
        text = strip_comments(open(path).read())
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read the netlist {path}: {error}")
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        modules[plain(match.group(1))] = match.group(2)
    if not modules:
        raise Failure(f"no module in {path}")
    return modules


def instances(body):
    found = []
    for statement in re.findall(r"(?:\\\S+\s|[^;\\])+", body):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "reg", "assign", "module"):
            found.append((match.group(1), plain(match.group(2))))
    return found


def ports(body, top):
    result = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?"
                             r"((?:(?:\\\S+|[\w$]+)\s*,?\s*)+);", body):
        direction, ranged, msb, lsb, names = match.groups()
        for name in re.findall(r"\\\S+|[\w$]+", names):
            result[plain(name)] = (direction, int(msb) if ranged else None, int(lsb) if ranged else None)
    if not result:
        raise Failure(f"no ports found on {top}")
    return result


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def port_bit(name, top_ports):
    if name in top_ports:
        return name, None
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match and match.group(1) in top_ports and top_ports[match.group(1)][1] is not None:
        return match.group(1), int(match.group(2))
    raise Failure(f"{name} is not a port of the top module")


def flavor_models(out, flavors):
    sources = sorted((KIT / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v")) + [KIT / "stdcell/empty.v"]
    if len(sources) < 6:
        raise Failure(f"the kit's cell models are missing in {KIT / 'stdcell'}")
    files = []
    for flavor in flavors:
        path = out / f"cells_{flavor}.v"
        with open(path, "w") as file:
            for source in sources:
                text = source.read_text()
                # the kit guards its primitives with defines, so each copy may repeat them
                if flavor != "R":
                    text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
                # Without delays a flop whose clock comes a few buffers or a clock mux later takes its
                # neighbour's new value in the same edge, and the chain looks shorter. Flop and latch
                # outputs therefore change 10 ps after their edge.
                text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
                file.write(text + "\n")
        files.append(path)
    return files


def macro_models(out, wanted):
    files = {}
    for macro in sorted(wanted):
        if macro.startswith("fakeram_"):
            source = KIT / f"{macro}.v"
            if not source.exists():
                raise Failure(f"no kit model for {macro}")
            # Icarus rejects the model's timing checks, and the kit model ORs a write into the old word
            text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", source.read_text(), flags=re.S | re.M)
            text = text.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;")
            path = out / f"{macro}.v"
            path.write_text(text)
            files[macro] = path
        elif macro == "fakeregfile_64x64":
            files[macro] = ROOT / "views/fakeregfile_64x64.v"
        elif macro == "rx_phy":
            files[macro] = ROOT / "rtl/rx_phy.sv"
    return files


def write_bench(out, top, top_ports, chains, clock, cycles, patterns):
    signals = {name: f"port_{index}" for index, name in enumerate(top_ports)}
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    for name, (direction, msb, lsb) in top_ports.items():
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width}{signals[name]};")
    connections = ",\n".join(f"    .{reference(name)}({signals[name]})" for name in top_ports)
    lines += [f"  {top} dut (\n{connections}\n  );", ""]

    chain_in = []
    chain_out = []
    for chain in chains:
        for key, store in (("scan_in", chain_in), ("scan_out", chain_out)):
            name, bit = port_bit(chain[key], top_ports)
            store.append(signals[name] + (f"[{bit}]" if bit is not None else ""))

    lines.append(f"  reg [{len(chains) - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{out}/pattern.mem", pattern);')
    for name, (direction, msb, lsb) in top_ports.items():
        if direction != "input":
            continue
        value = "1'b0"
        if name in ("test_mode", "scan_en") or RESET_PORT.match(name):
            value = "1'b1"
        lines.append(f"    {signals[name]} = {value if msb is None else '{' + str(abs(msb - lsb) + 1) + '{' + value + '}}'};")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for index, signal in enumerate(chain_in):
        lines.append(f"      {signal} = pattern[cycle][{index}];")
    lines.append(f"      #{PERIOD_NS / 2 - 1};")
    lines.append('      $display("SHIFT %0d %b", cycle, {' + ", ".join(reversed(chain_out)) + "});")
    lines.append(f"      #1 {signals[clock]} = 1'b1;")
    lines.append(f"      #{PERIOD_NS / 2} {signals[clock]} = 1'b0;")
    lines.append("    end")
    lines.append('    $display("SHIFT END");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = out / "scan_shift_tb.v"
    path.write_text("\n".join(lines) + "\n")

    with open(out / "pattern.mem", "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(patterns[index][cycle]) for index in reversed(range(len(chains)))) + "\n")
    return path


def judge(chain, pattern, seen, extra):
    length = chain["length"]
    odd = chain["inversions"] % 2
    expected = [bit ^ odd for bit in pattern]
    compared = len(seen) - length
    if compared < length + extra:
        return False, f"only {compared} bits could be compared"
    mismatches = sum(1 for cycle in range(length, len(seen)) if seen[cycle] != str(expected[cycle - length]))
    unknown = sum(1 for cycle in range(length, len(seen)) if seen[cycle] not in "01")
    if mismatches == 0:
        return True, f"{length} flops, {compared} bits through, inversions {chain['inversions']}"

    # the shift that fits best names the chain's real length
    best = None
    for delay in range(0, len(seen) // 2):
        for polarity in (0, 1):
            hits = sum(1 for cycle in range(delay, len(seen)) if seen[cycle] == str(pattern[cycle - delay] ^ polarity))
            score = hits / (len(seen) - delay)
            if best is None or score > best[0]:
                best = (score, delay, polarity)
    score, delay, polarity = best
    if score == 1.0:
        found = f"the pattern leaves after {delay} flops with {'odd' if polarity else 'even'} inversions"
    else:
        found = "no shift fits the pattern"
    return False, (f"{mismatches} of {compared} bits differ ({unknown} unknown) against {length} flops and "
                   f"{chain['inversions']} inversions; {found}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--extra", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    try:
        data = read_chains(args.chains)
        chains = data["chains"]
        top = args.top or data.get("level")
        modules = {}
        for netlist in args.netlist:
            modules.update(read_netlist(netlist))
        if top not in modules:
            raise Failure(f"the top module {top} is not in {', '.join(args.netlist)}")
        top_ports = ports(modules[top], top)
        if args.clock not in top_ports:
            raise Failure(f"no clock port {args.clock} on {top}")

        masters = {master for body in modules.values() for master, _ in instances(body)}
        names = {name for body in modules.values() for _, name in instances(body)}
        # the chain file keeps the database's escaped brackets
        names = {name.replace("\\", "") for name in names}
        missing = [flop for chain in chains for flop in chain["flops"] if flop.replace("\\", "") not in names]
        if missing:
            raise Failure(f"{len(missing)} flops of the chain file are not in the netlist, e.g. {missing[:3]}")
        flavors = sorted({match.group(1) for master in masters
                          if (match := re.fullmatch(r"\w+_ASAP7_75t_(\w+)", master))})
        unknown = [flavor for flavor in flavors if flavor not in FLAVORS]
        if unknown:
            raise Failure(f"cells of unknown flavor {unknown}")
        files = flavor_models(out, flavors or ["R"])
        cells = set()
        for path in files:
            cells |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M))
        macros = {master for master in masters if master not in cells and master not in modules}
        models = macro_models(out, macros)
        unmodelled = sorted(macros - set(models))
        if unmodelled:
            raise Failure(f"no simulation model for {', '.join(unmodelled)}")

        longest = max(chain["length"] for chain in chains)
        cycles = 2 * longest + args.extra + 1
        generator = random.Random(args.seed)
        patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in chains]
        bench = write_bench(out, top, top_ports, chains, args.clock, cycles, patterns)

        compile_log = out / "compile.log"
        command = ["iverilog", "-g2012", "-o", str(out / "scan_shift.vvp"), "-s", "scan_shift_tb", str(bench)]
        command += [str(path) for path in files] + [str(path) for path in models.values()]
        command += [str(Path(netlist).resolve()) for netlist in args.netlist]
        with open(compile_log, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        if status:
            raise Failure(f"iverilog stopped with {status}, see {compile_log}: "
                          + " | ".join(line for line in compile_log.read_text().splitlines()
                                       if "sorry: ifnone" not in line)[:400])
        compiled = time.monotonic()

        run_log = out / "shift.log"
        with open(run_log, "w") as log:
            status = subprocess.run(["vvp", "-n", str(out / "scan_shift.vvp")], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        if status:
            raise Failure(f"vvp stopped with {status}, see {run_log}")
        simulated = time.monotonic()
        samples = []
        ended = False
        for line in run_log.read_text().splitlines():
            if line.startswith("SHIFT END"):
                ended = True
            elif match := re.fullmatch(r"SHIFT (\d+) ([01xz]+)", line.strip()):
                samples.append(match.group(2)[::-1])
        if not ended or len(samples) != cycles:
            raise Failure(f"the simulation gave {len(samples)} of {cycles} cycles")
    except Failure as error:
        print(f"FAIL scan: {error}")
        return 1
    except subprocess.TimeoutExpired:
        print(f"FAIL scan: the simulation ran past {args.timeout} s")
        return 1

    failures = 0
    for index, chain in enumerate(chains):
        seen = [sample[index] for sample in samples]
        passed, message = judge(chain, patterns[index], seen, args.extra)
        failures += not passed
        print(f"{'pass' if passed else 'FAIL'}  {chain['scan_in']} to {chain['scan_out']}: {message}")
    print(f"compile {compiled - started:.0f} s, {cycles} shift cycles at {PERIOD_NS} ns simulated in "
          f"{simulated - compiled:.0f} s by Icarus")
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"{verdict} scan {top}: {len(chains) - failures} of {len(chains)} chains shift the pattern, "
          f"{args.extra} bits beyond each chain's length")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
