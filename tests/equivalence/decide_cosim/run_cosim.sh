#!/usr/bin/env bash
# usage: tests/equivalence/decide_cosim/run_cosim.sh [--mutant SED_SCRIPT] [--cycles N] [--seed N]
set -uo pipefail

cd "$(dirname "$0")/../../.."
out=${COSIM_OUT:-build/decide_cosim}
previous=${COSIM_PREVIOUS:-5b6484e^}
# the decision unit of the restructured decision; later changes are compared by the arbiter harness
revision=${COSIM_REVISED:-5b6484e}
jobs=${THREADS:-1}
here=tests/equivalence/decide_cosim

fail() {
  echo "$1"
  echo "FAIL decide-cosim: the co-simulation did not run"
  exit 1
}

mutant=""
driver_arguments=()
while [ $# -gt 0 ]; do
  case $1 in
    --mutant) mutant=$2; shift 2 ;;
    --cycles|--seed) driver_arguments+=("$1" "$2"); shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done

command -v verilator > /dev/null || fail "no verilator on the path"
rm -rf "$out/obj" "$out/src" "$out/build.log" "$out/cosim.log"
mkdir -p "$out/src"

# previous sources under their own module name
git show "$previous:rtl/line_arbiter_decide.sv" > "$out/src/line_arbiter_decide.sv.previous" \
  || fail "git cannot show rtl/line_arbiter_decide.sv at $previous"
sed 's/\bline_arbiter_decide\b/line_arbiter_decide_previous/' "$out/src/line_arbiter_decide.sv.previous" \
  > "$out/src/line_arbiter_decide_previous.sv"
grep -q '^module line_arbiter_decide_previous$' "$out/src/line_arbiter_decide_previous.sv" \
  || fail "no module line_arbiter_decide in the previous sources"

git show "$revision:rtl/line_arbiter_decide.sv" > "$out/src/line_arbiter_decide.sv" \
  || fail "git cannot show rtl/line_arbiter_decide.sv at $revision"
revised=$out/src/line_arbiter_decide.sv

# the queue as the two decision units had it, whose stimulus may overrun it
git show "$revision:rtl/line_arbiter_fifo.sv" > "$out/src/line_arbiter_fifo.sv" \
  || fail "git cannot show rtl/line_arbiter_fifo.sv at $revision"

if [ -n "$mutant" ]; then
  [ -f "$mutant" ] || fail "no mutant script $mutant"
  sed -f "$mutant" "$out/src/line_arbiter_decide.sv" > "$out/src/line_arbiter_decide_mutant.sv" || fail "the mutant script failed"
  cmp -s "$out/src/line_arbiter_decide.sv" "$out/src/line_arbiter_decide_mutant.sv" && fail "the mutant script $mutant changed nothing"
  diff "$out/src/line_arbiter_decide.sv" "$out/src/line_arbiter_decide_mutant.sv"
  revised=$out/src/line_arbiter_decide_mutant.sv
fi

start=$(date +%s)
if ! verilator --cc --exe --build -j "$jobs" --threads 1 -O3 --x-assign 0 --x-initial 0 \
    -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O2 --Mdir "$out/obj" --top-module decide_cosim -o decide_cosim \
    rtl/walhalla_pkg.sv "$out/src/line_arbiter_fifo.sv" "$revised" "$out/src/line_arbiter_decide_previous.sv" \
    views/fakeregfile_64x64.v "$here/decide_cosim.sv" "$here/decide_cosim.cpp" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  fail "verilator could not build the harness, see $out/build.log"
fi
built=$(date +%s)

status=0
timeout "${COSIM_TIMEOUT:-600}" "$out/obj/decide_cosim" "${driver_arguments[@]}" > "$out/cosim.log" 2>&1 || status=$?
finished=$(date +%s)
cat "$out/cosim.log"
echo "build $((built - start)) s, simulation $((finished - built)) s"

if [ "$status" -ne 0 ]; then
  grep -q '^FAIL' "$out/cosim.log" || echo "FAIL decide-cosim: the simulation exited with $status"
  exit 1
fi
grep -q '^PASS decide-cosim' "$out/cosim.log" || { echo "FAIL decide-cosim: no PASS line"; exit 1; }
