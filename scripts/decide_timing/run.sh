#!/usr/bin/env bash
# usage: scripts/decide_timing/run.sh OUT [READ_DELAY_PS]
# timing of line_arbiter_decide alone at SS with no wires, a probe and not a check; differences between
# two runs under about 30 ps are noise
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:?usage: run.sh OUT [READ_DELAY_PS]}
delay=${2:-240}
mkdir -p "$out"
TOP=decide_timing_top RESULTS="$out" MACROS="" PARAMETERS="" BLACKBOXES="" CARRY_MAP=${CARRY_MAP:-han-carlson} \
  RTL="rtl/walhalla_pkg.sv rtl/line_arbiter_fifo.sv rtl/line_arbiter_decide.sv scripts/decide_timing/decide_timing_top.sv" \
  PERIOD_PS=941 THREADS=${THREADS:-2} LIB_CACHE=${LIB_CACHE:-build/common/lib} \
  yosys -q -l "$out/synth.log" -c flow/common/synth.tcl > /dev/null 2> "$out/synth.stderr"
NETLIST="$out/synth.v" READ_DELAY_PS=$delay sta -no_init -no_splash -exit scripts/decide_timing/decide_timing.tcl \
  > "$out/timing.rpt" 2>&1
grep -q "^worst slack" "$out/timing.rpt" || { echo "FAIL decide-timing: no slack in $out/timing.rpt"; exit 1; }
echo "decide-timing: read data at $delay ps, $(grep -m1 '^worst slack' "$out/timing.rpt"), $(grep -m1 '^tns' "$out/timing.rpt")"
grep -m1 "cells$" "$out/synth_stat.txt" || true
