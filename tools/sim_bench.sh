#!/usr/bin/env bash
# Testbench runs in the simulator's four-state mode, on RTL or on netlists
#
#   tools/sim_bench.sh OUTDIR rtl|gates NAME=PLUSARGS...
#
# make sets SIM_FILES, the sources after the cell models, SIM_REQUIRE,
# a pattern that a line of every run's log must match, and SIM_TOP, the
# bench's top module (tlk_tb when unset).
set -euo pipefail

out=$1
kind=$2
shift 2
sim=${SIM:-poppy}
threads=${VERIFY_THREADS:-4}
timeout_s=${SIM_TIMEOUT_S:-1800}
seed=${SIM_SEED:-1}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
  echo "sim: $out: $*" >&2
  exit 1
}

[ $# -gt 0 ] || fail "no run given"
for file in ${SIM_FILES:?}; do
  [ -s "$file" ] || fail "input $file is missing"
done

# Netlists take the kit's functional cell models. Each flop gets the kit's
# unit delay, so that a register behind a clock gate, whose clock rises a
# step later, still takes the old value of the register before it.
mkdir -p "$out"
{
  if [ "$kind" = gates ]; then
    echo "-DFUNCTIONAL"
    echo "-DUNIT_DELAY=#1"
    echo "-nospecify"
    echo "$cells/primitives.v"
    echo "$cells/sky130_fd_sc_hd.v"
  elif [ "$kind" != rtl ]; then
    fail "kind $kind is neither rtl nor gates"
  fi
  printf '%s\n' $SIM_FILES
} > "$out/files.f"

failed=0
for run in "$@"; do
  name=${run%%=*}
  plusargs=${run#*=}
  log=$out/$name.log
  start=$(date +%s)
  set +e
  timeout "$timeout_s" $sim sim -f "$out/files.f" --top "${SIM_TOP:-tlk_tb}" --seed "$seed" --threads "$threads" \
    --build-threads "$threads" $plusargs > "$log" 2>&1
  status=$?
  set -e
  seconds=$(( $(date +%s) - start ))

  # The testbench ends a failed run with BENCH FAIL and $fatal. The log is
  # read as well, so that a run cut short before its verdict also fails.
  problem=""
  if [ $status -eq 124 ]; then
    problem="no end within $timeout_s s"
  elif [ $status -ne 0 ]; then
    problem="exit $status"
  elif grep -q 'BENCH FAIL' "$log" || ! grep -q '^BENCH PASS$' "$log"; then
    problem="no BENCH PASS"
  elif [ -n "${SIM_REQUIRE:-}" ] && ! grep -Eq "$SIM_REQUIRE" "$log"; then
    problem="no line matches '$SIM_REQUIRE'"
  fi
  grep -E '^(FIGURE|XWATCH|BISTWATCH|BENCH FAIL)|ERROR' "$log" | sed "s/^/$name: /" | head -20 || true
  if [ -n "$problem" ]; then
    echo "sim: $kind $name ($plusargs): FAIL, $problem, see $log" >&2
    failed=1
  else
    echo "sim: $kind $name ($plusargs): pass in $seconds s"
  fi
done
[ $failed -eq 0 ] || exit 1
