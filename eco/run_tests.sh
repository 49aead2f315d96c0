#!/usr/bin/env bash
# ============================================================================
# run_tests.sh
# Counter tag double-error runs on a patched bench
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."

invocation="eco/run_tests.sh${*:+ $*}"
work=build/eco_double_error
jobs=${JOBS:-2}
excerpts=""
released=0
build=1
rtl_patch=0

# Runs and their plusargs. Both cases run at the end of the integrity run,
# and alone under their own names.
declare -A plusargs=(
  [integrity]="+test=integrity"
  [integrity_single]="+test=integrity +upset_bits=1"
  [double_dirty]="+test=double_dirty"
  [double_dirty_single]="+test=double_dirty +upset_bits=1"
  [double_replay]="+test=double_replay"
  [double_replay_past_assert]="+test=double_replay +verilator+error+limit+100"
  [double_replay_single]="+test=double_replay +upset_bits=1"
)
order=(integrity integrity_single double_dirty double_dirty_single double_replay double_replay_past_assert
       double_replay_single)
declare -A new_run=()
for run in "${order[@]}"; do new_run[$run]=1; done

usage() {
  echo "usage: eco/run_tests.sh [--rtl] [--released] [--no-build] [--excerpts DIR] [RUN ...]"
  echo "--rtl applies the release 1.1 RTL patch to the copy too"
  echo "runs: ${order[*]}"
}

while [ $# -gt 0 ]; do
  case "$1" in
    --excerpts) excerpts=$2; shift 2 ;;
    --released) released=1; shift ;;
    --rtl)      rtl_patch=1; shift ;;
    --no-build) build=0; shift ;;
    -h|--help)  usage; exit 0 ;;
    -*)         usage >&2; exit 2 ;;
    *)          break ;;
  esac
done
if [ $# -gt 0 ]; then
  for run in "$@"; do
    [ -n "${new_run[$run]+set}" ] || { echo "unknown run $run" >&2; exit 2; }
  done
  order=("$@")
fi
if [ -n "$excerpts" ]; then
  mkdir -p "$excerpts"
  excerpts=$(cd "$excerpts" && pwd)
fi

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
copy_sources() {
  rm -rf "$work/src" "$work/obj" "$work/logs"
  mkdir -p "$work/src" "$work/logs"
  cp -r designs model rtl sim tb "$work/src/"
  patch -s -d "$work/src" -p1 < eco/tb_double_error.patch
  if [ "$rtl_patch" -eq 1 ]; then
    patch -s -d "$work/src" -p1 < eco/rtl_double_error.patch
  fi
}

# ----------------------------------------------------------------------------
# Bench build, from the copy's root
# ----------------------------------------------------------------------------
# Files in the order of the design description, design before bench and
# each glob sorted; packages first, the macro and clock gate models next.
bench_files() {
  python3 - <<'EOF'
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
EOF
}

build_bench() {
  local files includes folder
  mapfile -t files < <(bench_files)
  [ "${#files[@]}" -gt 0 ] || { echo "no bench files" >&2; exit 1; }
  includes=()
  for folder in model tb rtl/common rtl/tree rtl/bank rtl/top .; do
    includes+=("-I$folder")
  done

  echo "verilating ${#files[@]} files"
  verilator --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir ../obj --cc --main --exe --prefix Vbench --top-module mtu_tb -o bench \
    --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 \
    "${includes[@]}" "${files[@]}" > ../logs/build.log 2>&1 \
    || { tail -n 20 ../logs/build.log; exit 1; }

  # OBJCACHE stays empty as in sign-off unless the caller sets it
  echo "compiling with $jobs jobs"
  make -s -C ../obj -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE="${OBJCACHE:-}" \
    > ../logs/compile.log 2>&1 \
    || { tail -n 20 ../logs/compile.log; exit 1; }
}

if [ "$build" -eq 1 ]; then
  copy_sources
  cd "$work/src"
  build_bench
else
  [ -x "$work/obj/bench" ] || { echo "no bench built in $work" >&2; exit 1; }
  cd "$work/src"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# --released puts the sign-off list first, under sign-off's run names
if [ "$released" -eq 1 ]; then
  mapfile -t listed < <(python3 -c '
import json
for entry in json.load(open("designs/mtu_top.json"))["bench"]["plusargs"]:
    print(",".join(word.lstrip("+") for word in entry.split()) + "\t" + entry)
')
  released_order=()
  for line in "${listed[@]}"; do
    plusargs[${line%%$'\t'*}]=${line#*$'\t'}
    released_order+=("${line%%$'\t'*}")
  done
  # The integrity run is in the list already, as test=integrity
  rest=()
  for run in "${order[@]}"; do
    [ "$run" = integrity ] || rest+=("$run")
  done
  order=("${released_order[@]}" "${rest[@]}")
  new_run[test=integrity]=1
fi

# As sign-off judges a run: the bench's last line is BENCH PASS, with no
# BENCH FAIL, error, failed assertion or crash
judge() {
  local log=$1 code=$2 last
  last=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1 || true)
  [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
    && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"
}

passed=0
failed=0
released_tenths=0
for run in "${order[@]}"; do
  log=../logs/$run.log
  command="../obj/bench +verilator+seed+1 ${plusargs[$run]} +period_ns=1.25"
  start=$(date +%s%N)
  set +e
  # shellcheck disable=SC2086
  timeout 60 prlimit --fsize=50000000 --core=0 $command > "$log" 2>&1
  code=$?
  set -e
  tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  [ "$released" -eq 1 ] && [ "${run#test=}" != "$run" ] && released_tenths=$((released_tenths + tenths))
  if judge "$log" "$code"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s  %-26s  %3d.%d s  exit %d\n' "$verdict" "$run" $((tenths / 10)) $((tenths % 10)) "$code"

  # Command, the upset landing, the last lines
  if [ -n "$excerpts" ] && [ -n "${new_run[$run]+set}" ]; then
    {
      echo "# run $run of $invocation: (cd $work/src && $command), $verdict, exit $code"
      echo "# upset landing"
      grep 'upset landed' "$log" || echo "(no upset landed)"
      echo "# last lines"
      tail -n 24 "$log"
    } > "$excerpts/${run#test=}.txt"
  fi
done

if [ "$released" -eq 1 ]; then
  printf 'sign-off runs: %d.%d s together\n' $((released_tenths / 10)) $((released_tenths % 10))
fi
echo "double-error runs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
