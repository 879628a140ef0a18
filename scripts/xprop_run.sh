#!/usr/bin/env bash
# usage: scripts/xprop_run.sh
#        scripts/xprop_run.sh --case NAME TOP FILE...   (a unit in a harness of its own)
set -uo pipefail

cd "$(dirname "$0")/.."
out=${XPROP_OUT:-build/xprop}
timeout_s=${XPROP_TIMEOUT:-3600}
mkdir -p "$out"

fail() {
  echo "$1"
  echo "FAIL xprop $name: the run did not complete"
  exit 1
}

if [ "${1:-}" = "--case" ]; then
  name=$2
  top=$3
  shift 3
  sources=("tests/xprop/xprop_monitor.sv" "$@")
  plusargs=()
else
  name=arb_top
  top=xprop_tb

  # the kit's fakeram models carry timing checks that Icarus rejects and OR each write into the old word
  for macro in fakeram_256x64 fakeram_256x128; do
    sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' -e '/^ *specify/,/^ *endspecify/d' \
      "$FLOW_HOME/platforms/asap7/verilog/$macro.v" > "$out/$macro.v" || fail "no kit model for $macro"
    grep -q 'mem\[addr_in\] <= wd_in;' "$out/$macro.v" || fail "no write statement to correct in the $macro model"
  done

  python3 tests/xprop/xprop_traffic.py "$out/traffic" || fail "no lane traffic"
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/rx_phy.sv"))')
  sources=("$out/fakeram_256x128.v" "$out/fakeram_256x64.v" views/fakeregfile_64x64.v tests/xprop/xprop_phy.sv
    tests/xprop/xprop_monitor.sv tests/xprop/xprop_tb.sv "${rtl[@]}")
  plusargs=("+traffic=$out/traffic")
fi

# every variable starts at x in Icarus, and nothing in the sources gives a register an initial value
start=$(date +%s)
if ! iverilog -g2012 -o "$out/$name.vvp" -s "$top" "${sources[@]}" > "$out/$name.compile.log" 2>&1; then
  grep -v "sorry: constant selects in always_\* processes" "$out/$name.compile.log" | sort -u | head -20
  fail "iverilog cannot elaborate the sources, see $out/$name.compile.log"
fi
compiled=$(date +%s)

timeout "$timeout_s" vvp -n "$out/$name.vvp" "${plusargs[@]}" > "$out/$name.log" 2>&1
status=$?
finished=$(date +%s)
[ "$status" -eq 0 ] || echo "vvp exited with $status"
echo "compile $((compiled - start)) s, simulation $((finished - compiled)) s"
python3 tests/xprop/check_xprop.py "$name" "$out/$name.log" && [ "$status" -eq 0 ]
