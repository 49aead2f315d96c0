#!/usr/bin/env bash
# ============================================================================
# run_faults.sh
# Deliberate faults against the double-error checks
# ============================================================================

set -euo pipefail

cd "$(dirname "$0")/../.."

work=build/eco_faults
jobs=${JOBS:-4}
optimize=${OPT:--O0}

# Fault, run, and the messages that the run must print. The control has no
# fault and must pass.
faults=(none extra_leaf_read early_integrity leaf_fill_before_verify lost_writeback dram_reset_write
        lost_error_leaf)
declare -A run=(
  [none]=double_dirty
  [extra_leaf_read]=double_dirty
  [early_integrity]=double_dirty
  [leaf_fill_before_verify]=double_dirty
  [lost_writeback]=double_dirty
  [dram_reset_write]=double_dirty
  [lost_error_leaf]=double_dirty
)
declare -A expected=(
  [extra_leaf_read]='leaf reads of page 0x310040 for one lookup: 2, expected 1'
  [early_integrity]='leaf reads of page 0x310040 for one lookup: 0, expected 1|no verify of leaf 0x310040 for'
  [leaf_fill_before_verify]='before its leaf walk ended'
  [lost_writeback]='leaf 0x310040 written back after its counter tag was lost|write-backs of the lost leaf: |write-backs of the lost leaf at the core reset: |leaf 0x310040 in DRAM changed after it was lost'
  [dram_reset_write]='write-backs of the lost leaf at the core reset: 1, expected 0'
  [lost_error_leaf]='ERROR_LEAF after the upset reads'
)

# Messages that must stay silent, to show that a check trips on its own
declare -A silent=(
  [dram_reset_write]='write-backs of the lost leaf: |in DRAM changed after it was lost'
  [lost_error_leaf]='IRQ_STATUS after the upset'
)
declare -A plusargs=(
  [double_dirty]="+test=double_dirty"
  [integrity]="+test=integrity"
)

if [ $# -gt 0 ]; then
  faults=("$@")
fi

# ----------------------------------------------------------------------------
# Copy and build
# ----------------------------------------------------------------------------
build_one() {
  local fault=$1 root=$work/$1 files
  rm -rf "$root"
  mkdir -p "$root/src"
  cp -r designs model rtl sim tb "$root/src/"
  patch -s -d "$root/src" -p1 < eco/tb_double_error.patch
  patch -s -d "$root/src" -p1 < eco/rtl_double_error.patch
  if [ "$fault" != none ]; then
    patch -s -d "$root/src" -p1 < "eco/faults/$fault.patch"
  fi

  cd "$root/src"
  mapfile -t files < <(python3 - <<'EOF'
import glob, json
design = json.load(open("designs/mtu_top.json"))
listed = []
for pattern in design["files"] + design["bench"]["files"]:
    for name in sorted(glob.glob(pattern)):
        if name not in listed:
            listed.append(name)
packages = [name for name in listed if name.endswith("_pkg.sv")]
rest = [name for name in listed if name not in packages]
for name in packages + sorted(glob.glob("sim/*.v")) + rest:
    print(name)
EOF
)
  verilator --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir ../obj --cc --main --exe --prefix Vbench --top-module mtu_tb -o bench \
    --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 \
    -Imodel -Itb -Irtl/common -Irtl/tree -Irtl/bank -Irtl/top -I. \
    "${files[@]}" > ../build.log 2>&1
  make -s -C ../obj -f Vbench.mk -j "$jobs" \
    OPT_FAST="$optimize" OPT_GLOBAL="$optimize" OPT_SLOW="$optimize" OBJCACHE="${OBJCACHE:-}" \
    > ../compile.log 2>&1
}

# Two builds at a time, so that at most 2 x JOBS compile jobs run
pending=()
for fault in "${faults[@]}"; do
  ( build_one "$fault" ) || { echo "build of $fault failed, see $work/$fault" >&2; exit 1; } &
  pending+=($!)
  if [ "${#pending[@]}" -eq 2 ]; then
    for id in "${pending[@]}"; do wait "$id"; done
    pending=()
  fi
done
for id in "${pending[@]}"; do wait "$id"; done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
missed=0
for fault in "${faults[@]}"; do
  root=$work/$fault
  case_name=${run[$fault]}
  log=$root/$case_name.log
  set +e
  (cd "$root/src" && timeout 300 ../obj/bench +verilator+seed+1 ${plusargs[$case_name]} +period_ns=1.25) \
    > "$log" 2>&1
  code=$?
  set -e
  last=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1 || true)

  if [ "$fault" = none ]; then
    if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
      echo "PASS  none             $case_name passes"
    else
      echo "FAIL  none             $case_name fails without a fault: $last"
      missed=$((missed + 1))
    fi
    continue
  fi

  # Every expected message must be printed, and the run must fail
  caught=1
  IFS='|' read -r -a messages <<< "${expected[$fault]}"
  for message in "${messages[@]}"; do
    if line=$(grep -m 1 -F -- "$message" "$log"); then
      echo "      $fault: ${line#*BENCH ERROR: }"
    else
      echo "      $fault: not printed: $message"
      caught=0
    fi
  done
  IFS='|' read -r -a messages <<< "${silent[$fault]:-}"
  for message in "${messages[@]}"; do
    if grep -q -F -- "$message" "$log"; then
      echo "      $fault: also printed: $message"
      caught=0
    fi
  done
  [ "$last" = "BENCH PASS" ] && caught=0
  if [ "$caught" -eq 1 ]; then
    echo "PASS  $fault caught in $case_name ($last)"
  else
    echo "FAIL  $fault not caught in $case_name ($last)"
    missed=$((missed + 1))
  fi
done

echo "faults: $missed not caught"
[ "$missed" -eq 0 ]
