#!/usr/bin/env bash
# usage: scripts/known_misses.sh [extra plusargs]
# Runs the bench cases that fail on the RTL and stand as listed misses. Each must still fail; a case
# that passes must come off the list, so the script then fails.
set -euo pipefail

cd "$(dirname "$0")/.."
out=${KNOWN_MISSES_OUT:-build/known_misses}
mkdir -p "$out"
: "${THREADS:=2}"

# the kit's fakeram models OR each write into the old word, so the bench uses copies that overwrite
mkdir -p "$out/models"
for macro in fakeram_256x64 fakeram_256x128; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$FLOW_HOME/platforms/asap7/verilog/$macro.v" > "$out/models/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/models/$macro.v" || { echo "FAIL known-misses: no write to correct in $macro"; exit 1; }
done

# the phy stub gives way to its bench model
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join([f for f in d["files"] if f != "rtl/rx_phy.sv"] + d["bench"]["files"][:1] + ["tb/rx_phy_model.sv"] + d["bench"]["files"][1:]))')
if ! verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb \
    --Mdir "$out/obj" --top-module arb_top_tb -o arb_top_tb \
    "$out/models/fakeram_256x128.v" "$out/models/fakeram_256x64.v" views/fakeregfile_64x64.v $sources \
    > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL known-misses: the bench does not build"
  exit 1
fi

# one miss a line: name, plusargs and the requirement it misses, split by '|'
list=${KNOWN_MISSES_LIST:-tests/known_misses.txt}
mapfile -t misses < <(grep -v '^#' "$list" | grep .)
if [ "${#misses[@]}" -eq 0 ]; then
  echo "PASS known-misses: no miss listed in $list, the bench builds"
  exit 0
fi

status=0
for miss in "${misses[@]}"; do
  IFS='|' read -r name plusargs reason <<< "$miss"
  code=0
  timeout 300 "$out/obj/arb_top_tb" $plusargs "$@" > "$out/$name.log" 2>&1 || code=$?
  if [ "$code" -eq 0 ] && grep -qx "BENCH PASS" "$out/$name.log" && ! grep -q "BENCH FAIL" "$out/$name.log"; then
    echo "FAIL known-misses: $name now passes, take it off the list ($reason)"
    status=1
  else
    echo "miss  $name fails as listed: $reason"
  fi
done
[ "$status" -eq 0 ] && echo "PASS known-misses: every listed miss still fails"
exit $status
