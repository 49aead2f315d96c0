#!/usr/bin/env bash
# ============================================================================
# run.sh
# Testbench build and runs outside sign-off
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/../.."

build=${BUILD:-build}
work=$build/bench
jobs=${JOBS:-2}
compile=1

usage() {
  echo "usage: tests/bench/run.sh [--no-build] [PLUSARGS ...]"
  echo "each PLUSARGS is one run, such as '+test=integrity +seed=2';"
  echo "without any, the runs listed in designs/mtu_top.json"
}

while [ $# -gt 0 ]; do
  case "$1" in
    --no-build) compile=0; shift ;;
    -h|--help)  usage; exit 0 ;;
    -*)         usage >&2; exit 2 ;;
    *)          break ;;
  esac
done

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t runs < <(python3 -c '
import json
for entry in json.load(open("designs/mtu_top.json"))["bench"]["plusargs"]:
    print(entry)
')
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Files in the order of the design description: packages first, the macro
# and clock gate models next, then the design and the bench
bench_files() {
  python3 - <<'PYTHON'
import glob, json
design = json.load(open("designs/mtu_top.json"))
listed = []
for pattern in design["files"] + design["bench"]["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        raise SystemExit("no file for " + pattern)
    for name in matches:
        if name not in listed:
            listed.append(name)
packages = [name for name in listed if name.endswith("_pkg.sv")]
rest = [name for name in listed if name not in packages]
for name in packages + sorted(glob.glob("sim/*.v")) + rest:
    print(name)
PYTHON
}

if [ "$compile" -eq 1 ]; then
  rm -rf "$work"
  mkdir -p "$work/logs"
  mapfile -t files < <(bench_files)
  includes=()
  for folder in model tb rtl/common rtl/tree rtl/bank rtl/top .; do
    includes+=("-I$folder")
  done

  echo "verilating ${#files[@]} files"
  verilator --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir "$work/obj" --cc --main --exe --prefix Vbench --top-module mtu_tb -o bench \
    --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 \
    "${includes[@]}" "${files[@]}" > "$work/logs/build.log" 2>&1 \
    || { tail -n 20 "$work/logs/build.log"; exit 1; }

  echo "compiling with $jobs jobs"
  make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
    > "$work/logs/compile.log" 2>&1 \
    || { tail -n 20 "$work/logs/compile.log"; exit 1; }
fi
[ -x "$work/obj/bench" ] || { echo "no bench built in $work" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes as sign-off judges it: its last line is BENCH PASS, with no
# BENCH FAIL, error, failed assertion or crash
judge() {
  local log=$1 code=$2 last
  last=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1 || true)
  [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
    && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"
}

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/+//g' -e 's/ /,/g')
  log=$work/logs/$name.log
  start=$(date +%s%N)
  set +e
  # shellcheck disable=SC2086
  timeout 120 prlimit --fsize=50000000 --core=0 "$work/obj/bench" +verilator+seed+1 $run \
    +period_ns=1.25 > "$log" 2>&1
  code=$?
  set -e
  tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  if judge "$log" "$code"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s  %-32s  %3d.%d s  exit %d\n' "$verdict" "$name" $((tenths / 10)) $((tenths % 10)) "$code"
done
echo "bench runs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
