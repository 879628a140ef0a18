#!/usr/bin/env bash
# usage: scripts/latency_probe.sh [plusargs for the probe, e.g. +latency_limit=10]
set -euo pipefail

cd "$(dirname "$0")/.."
out=${LATENCY_OUT:-build/latency}
source_root=${RTL_ROOT:-.}
mkdir -p "$out/models"
: "${THREADS:=2}"

# the kit's fakeram models OR each write into the old word, so the probe uses copies that overwrite
for macro in fakeram_256x64 fakeram_256x128; do
  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$FLOW_HOME/platforms/asap7/verilog/$macro.v" > "$out/models/$macro.v"
  if ! grep -q 'mem\[addr_in\] <= wd_in;' "$out/models/$macro.v"; then
    echo "no write statement to correct in the $macro model"
    echo "LATENCY FAIL"
    exit 1
  fi
done

rtl=$(python3 -c 'import json, sys; root = sys.argv[1]; print(" ".join(root + "/" + f for f in json.load(open(root + "/design.json"))["files"] if f != "rtl/rx_phy.sv"))' "$source_root")

if ! verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --Mdir "$out/obj" --top-module latency_probe_tb -o latency_probe_tb \
    "$out/models/fakeram_256x128.v" "$out/models/fakeram_256x64.v" "$source_root/views/fakeregfile_64x64.v" $rtl \
    tb/phy_bench_pkg.sv tb/frame_model_pkg.sv tb/record_check_pkg.sv tb/rx_phy_model.sv \
    tb/ahb_master.sv tb/link_sink.sv tests/latency/latency_probe_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "LATENCY FAIL"
  exit 1
fi

status=0
timeout 600 "$out/obj/latency_probe_tb" "$@" > "$out/probe.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  echo "probe simulation exited with $status"
fi

python3 tests/latency/check_latency.py "$out/probe.log" && [ "$status" -eq 0 ]
