#!/usr/bin/env bash
# Equivalence of one level's netlist with its RTL
#
#   tools/equiv.sh LEVEL NETLIST WORKDIR
#
# make sets EQUIV_RTL, EQUIV_LIBS, EQUIV_BLACKBOX and EQUIV_MODE (strict or replace).
set -euo pipefail

level=$1
netlist=$2
work_dir=$3
synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
threads=${VERIFY_THREADS:-4}
wall=${EQUIV_WALL_S:-1800}
mode=${EQUIV_MODE:-strict}

fail() {
  echo "equiv: $level: $*" >&2
  exit 1
}

# inputs
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
for file in ${EQUIV_RTL:?} ${EQUIV_LIBS:?}; do
  [ -s "$file" ] || fail "input $file is missing"
done
case $mode in
  strict|replace) ;;
  *) fail "EQUIV_MODE $mode is neither strict nor replace" ;;
esac

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
mkdir -p "$work_dir"
work=$(readlink -f "$work_dir")
rm -rf "$work/in" "$work/job.yaml" "$work/run.log" "$work/report.json" "$work/checker.log"
mkdir -p "$work/in"

# A stitched netlist is compared in functional mode, with scan_en held at 0
# and the scan outputs taken off both designs.
scan=0
if grep -q 'sky130_fd_sc_hd__s[e]*df' "$netlist"; then
  scan=1
fi

ref_options=(--top "$level" -o "$work/in/ref.v" --findings "$work/in/findings.txt")
for lib in $EQUIV_LIBS; do
  ref_options+=(--lib "$(readlink -f "$lib")")
done
for box in ${EQUIV_BLACKBOX:-}; do
  ref_options+=(--blackbox "$box")
done
if [ $scan = 1 ]; then
  ref_options+=(--remove-port scan_out)
  python3 scripts/netlist_drop_port.py "$netlist" "$work/in/net.v" "$level" scan_out
else
  cp "$netlist" "$work/in/net.v"
fi

# reference from the RTL
$synth ref "${ref_options[@]}" $EQUIV_RTL > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"
  fail "the reference could not be written"
}
[ -s "$work/in/ref.v" ] || fail "no reference in $work/in/ref.v"
findings=$(awk '$1 !~ /^(wire|memory|module|file|box)$/ { print $1 }' "$work/in/findings.txt" | sort | uniq -c | xargs)

# job
libraries=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$(readlink -f "$lib")"; done)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [${libraries%, }]"
  if [ "$mode" = replace ]; then
    echo "mode: replace"
  fi
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  # The chains give every flop a reader on the next flop's SCD, often behind
  # another clock gate, which the control rule takes for a new crossing. It is
  # turned off for stitched netlists alone.
  if [ $scan = 1 ]; then
    echo "constants: {scan_en: 0}"
    echo "control_rule: off"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: 'report.json'"
  echo "log_file: 'checker.log'"
} > "$work/job.yaml"

# proof; only exit 0 with an equivalent verdict passes
start=$(date +%s)
set +e
(cd "$work" && timeout $((wall + 300)) $equiv --config job.yaml) > "$work/run.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' "$work/run.log" | tail -1 | cut -c1-600 || true)
if [ $status -eq 124 ]; then
  fail "no answer within $((wall + 300)) s"
fi
if [ $status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' "$work/run.log"; then
  tail -8 "$work/run.log" | cut -c1-400 >&2
  fail "exit $status after $seconds s, ${verdict:-no verdict}"
fi
echo "equiv: $level: $netlist equals the RTL ($mode, scan $scan, findings: ${findings:-none}) in $seconds s"
echo "equiv: $level: $verdict"
