#!/usr/bin/env bash
# usage: tests/equivalence/arb_cosim/run_cosim.sh [--mutant SED_SCRIPT [--mutant-file FILE]] [--cycles N] [--seed N] [--drain-latency N]
# COSIM_PREVIOUS names the previous sources, COSIM_PREVIOUS_FIXES a folder of sed scripts with later fixes for them (none for none)
set -uo pipefail

cd "$(dirname "$0")/../../.."
out=${COSIM_OUT:-build/arb_cosim}
previous=${COSIM_PREVIOUS:-eb22b39}
jobs=${THREADS:-1}
here=tests/equivalence/arb_cosim

fail() {
  echo "$1"
  echo "FAIL arb-cosim: the co-simulation did not run"
  exit 1
}

mutant=""
mutant_file=""
driver_arguments=()
while [ $# -gt 0 ]; do
  case $1 in
    --mutant) [ $# -ge 2 ] || fail "--mutant needs a sed script"; mutant=$2; shift 2 ;;
    --mutant-file) [ $# -ge 2 ] || fail "--mutant-file needs a file"; mutant_file=$2; shift 2 ;;
    --cycles|--seed|--drain-latency) [ $# -ge 2 ] || fail "$1 needs a value"; driver_arguments+=("$1" "$2"); shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
[ -z "$mutant_file" ] || [ -n "$mutant" ] || fail "--mutant-file without --mutant"

command -v verilator > /dev/null || fail "no verilator on the path"
rm -rf "$out/obj" "$out/src" "$out/build.log" "$out/cosim.log"
mkdir -p "$out/src/previous" "$out/src/revised"

# previous sources, every module of the unit renamed
previous_files=$(git ls-tree --name-only "$previous" rtl/ 2> /dev/null | grep -E '^rtl/(line_arbiter[^/]*|rf_channel_state)\.sv$') \
  || fail "git cannot list rtl/ at $previous"
echo "$previous_files" | grep -qx rtl/line_arbiter.sv || fail "no rtl/line_arbiter.sv at $previous"
echo "$previous_files" | grep -qx rtl/rf_channel_state.sv || fail "no rtl/rf_channel_state.sv at $previous"

for file in $previous_files; do
  git show "$previous:$file" > "$out/src/previous/$(basename "$file")" || fail "git cannot show $file at $previous"
done

modules=$(sed -n 's/^module \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$out"/src/previous/*.sv | sort -u)
[ -n "$modules" ] || fail "no modules in the previous sources"
rename=""
for module in $modules; do
  rename+="s/\\b$module\\b/${module}_previous/g;"
done
for file in "$out"/src/previous/*.sv; do
  sed -i "$rename" "$file" || fail "the renaming of $file failed"
done
for module in $modules; do
  grep -q "^module ${module}_previous\\b" "$out"/src/previous/*.sv || fail "module $module was not renamed"
done
grep -q "^module line_arbiter_previous\\b" "$out"/src/previous/*.sv || fail "no module line_arbiter in the previous sources"

# Functional fixes made since the previous sources go into them too, so that only the change under test
# parts the two units. previous_fixes/NAME.sed edits the previous NAME.sv, and each of its lines must change it.
fixes=${COSIM_PREVIOUS_FIXES:-$here/previous_fixes}
if [ "$fixes" != none ]; then
  [ -d "$fixes" ] || fail "no fix folder $fixes"
  scripts=$(ls "$fixes"/*.sed 2> /dev/null) || fail "no fix script in $fixes"
  for script in $scripts; do
    target=$out/src/previous/$(basename "$script" .sed).sv
    [ -f "$target" ] || fail "no $(basename "$target") in the previous sources for $script"
    while IFS= read -r line; do
      case $line in '#'*|'') continue ;; esac
      before=$(md5sum < "$target")
      sed -i "$line" "$target" || fail "the fix '$line' failed on $(basename "$target")"
      [ "$(md5sum < "$target")" != "$before" ] || fail "the fix '$line' changed nothing in $(basename "$target")"
    done < "$script"
  done
fi

# revised sources, copied so that edits in flight do not reach the build
revised_files=$(ls rtl/line_arbiter*.sv rtl/rf_channel_state.sv 2> /dev/null)
echo "$revised_files" | grep -qx rtl/line_arbiter.sv || fail "no rtl/line_arbiter.sv in the working tree"
for file in $revised_files; do
  cp "$file" "$out/src/revised/" || fail "cannot copy $file"
done

if [ -n "$mutant" ]; then
  [ -f "$mutant" ] || fail "no mutant script $mutant"
  if [ -n "$mutant_file" ]; then
    echo "$revised_files" | grep -qx "$mutant_file" || fail "$mutant_file is not one of the revised sources"
    targets=$mutant_file
  else
    targets=$revised_files
  fi
  changed=0
  for file in $targets; do
    copy=$out/src/revised/$(basename "$file")
    sed -f "$mutant" "$file" > "$copy" || fail "the mutant script failed on $file"
    if ! cmp -s "$file" "$copy"; then
      changed=1
      diff "$file" "$copy"
    fi
  done
  [ "$changed" -eq 1 ] || fail "the mutant script $mutant changed nothing"
fi

start=$(date +%s)
if ! timeout "${COSIM_BUILD_TIMEOUT:-1200}" verilator --cc --exe --build -j "$jobs" --threads 1 -O3 \
    --x-assign 0 --x-initial 0 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O2 \
    --Mdir "$out/obj" --top-module arb_cosim -o arb_cosim \
    rtl/walhalla_pkg.sv views/fakeregfile_64x64.v "$out"/src/revised/*.sv "$out"/src/previous/*.sv \
    "$here/arb_cosim.sv" "$here/arb_cosim.cpp" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  fail "verilator could not build the harness, see $out/build.log"
fi
built=$(date +%s)

status=0
timeout "${COSIM_TIMEOUT:-600}" "$out/obj/arb_cosim" "${driver_arguments[@]}" > "$out/cosim.log" 2>&1 || status=$?
finished=$(date +%s)
cat "$out/cosim.log"
echo "build $((built - start)) s, simulation $((finished - built)) s"

if [ "$status" -ne 0 ]; then
  if [ "$status" -eq 124 ]; then
    echo "FAIL arb-cosim: the simulation ran out of its ${COSIM_TIMEOUT:-600} s"
  else
    grep -q '^FAIL' "$out/cosim.log" || echo "FAIL arb-cosim: the simulation exited with $status"
  fi
  exit 1
fi
grep -q '^PASS arb-cosim' "$out/cosim.log" || { echo "FAIL arb-cosim: no PASS line"; exit 1; }
