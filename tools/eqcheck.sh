#!/bin/sh
# ============================================================================
# eqcheck.sh
# Proves a level's netlist equal to its RTL
# ============================================================================
# eqcheck.sh LEVEL NETLIST SYNTH_FOLDER WORK_FOLDER THREADS
set -eu

level=$1
netlist=$2
synth=$3
work=$4
threads=$5

for file in libs.txt files.txt reference.v reference.findings; do
  [ -s "$synth/$file" ] || { echo "no $synth/$file: synthesize first" >&2; exit 5; }
done
[ -s "$netlist" ] || { echo "no netlist $netlist" >&2; exit 5; }

# The checker refuses a path through a link and inputs in its own folder,
# so it runs in the real folder with its inputs one folder below.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$synth/stages" "$work/in/stages"

case $level in
  mtu_top)
    clocks="clk, apb_pclk"
    resets="rst_n: 0, apb_presetn: 0"
    boxes="--blackbox mtu_bank"
    ;;
  *)
    clocks="clk"
    resets="rst_n: 0"
    boxes=""
    ;;
esac

# Layout may use SLVT cells, which synthesis does not
libs=$( { cat "$synth/libs.txt"; grep '_LVT_' "$synth/libs.txt" | sed 's/_LVT_/_SLVT_/'; } | sort -u)

# A netlist with stitched chains has scan outputs that the RTL lacks: they
# come off the reference and off a copy of the netlist.
if grep -q 'SDFH' "$netlist"; then
  # shellcheck disable=SC2086
  gatesyn ref --top "$level" $(printf -- '--lib %s ' $libs) $boxes --remove-port scan_out \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" $(cat "$synth/files.txt") \
    > "$work/reference.log" 2>&1 || { tail -n 20 "$work/reference.log"; exit 5; }
  awk '
    /^module / { header = 1 }
    header && /^ *scan_out,$/ { next }
    header && /^ *scan_out\);$/ { sub(/,$/, ");", held); header = 0; next }
    header && /\);$/ { header = 0 }
    /^ *output \[[0-9]+:0\] scan_out;/ { sub(/output/, "wire") }
    { if (have) print held; held = $0; have = 1 }
    END { if (have) print held }
  ' "$netlist" > "$work/in/netlist.v"
else
  cp "$synth/reference.v" "$synth/reference.v.boxes" "$synth/reference.findings" "$work/in/"
  cp "$netlist" "$work/in/netlist.v"
fi

# Where the RTL leaves a value open (an x that the reference's findings
# name), the netlist may take any value there.
golden_x=free
if grep -q '^x ' "$work/in/reference.findings"; then
  golden_x=dont_care
fi

# Two clocks need control_rule off: glitches and crossings are left to
# sign-off's crossing check. Scan is compared in functional mode.
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(printf '"%s", ' $libs | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "reset: {$resets}"
  echo "reset_cycles: 4"
  echo "constants: {scan_en: 0, scan_mode: 0}"
  [ "$level" = mtu_top ] && echo "control_rule: off"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: 3000"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
