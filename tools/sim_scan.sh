#!/usr/bin/env bash
# Scan capture and shift through every chain of a stitched level, with the chains traced from its netlist
#
#   tools/sim_scan.sh LEVEL NETLIST OUTDIR [PARTITION_NETLIST]
set -euo pipefail

level=$1
netlist=$2
out=$3
partition=${4:-}
sim=${SIM:-poppy}
threads=${VERIFY_THREADS:-4}
timeout_s=${SIM_TIMEOUT_S:-1800}
seed=${SIM_SEED:-1}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rtl_dir=${RTL_DIR:-rtl}

fail() {
  echo "sim-scan: $level: $*" >&2
  exit 1
}

for file in "$netlist" $partition; do
  [ -s "$file" ] || fail "netlist $file is missing or empty"
done
case $level in
  tlk_linker) bench=tlk_scan_linker_tb ;;
  tlk_top) bench=tlk_scan_top_tb ;;
  *) fail "no scan bench for $level" ;;
esac
mkdir -p "$out"

# chains and their lengths from the netlist, held to the limit and balance
trace=(python3 scripts/scan_lengths.py "$netlist" --top "$level" --out "$out/chains.hex" --last "$out/last_flops.txt")
if [ -n "$partition" ]; then
  trace+=(--partition "tlk_linker=$partition")
fi
"${trace[@]}" > "$out/chains.txt" || { cat "$out/chains.txt"; fail "the chains do not trace"; }
tail -1 "$out/chains.txt"
chains=$(grep -c . "$out/chains.hex" || true)
[ "$chains" -gt 0 ] || fail "no chain in $out/chains.hex"

# probes of each chain's last flop, read by the bench after the capture edge
# Escaped names end at white space, so every name is followed by a space.
{
  echo "// Q of the last flop of each chain of $level, in scan_in order"
  echo "module tlk_scan_last_flops ("
  echo "  output logic [$((chains - 1)):0] q"
  echo ");"
  while read -r -a names; do
    path="$bench.dut"
    for name in "${names[@]:1}"; do
      path+=".$name "
    done
    printf '  assign q[%s] = %s.Q;\n' "${names[0]}" "$path"
  done < "$out/last_flops.txt"
  echo "endmodule"
} > "$out/last_flops.sv"

# shift through the netlist with the kit's functional models and unit flop delays
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY=#1"
  echo "-nospecify"
  echo "$cells/primitives.v"
  echo "$cells/sky130_fd_sc_hd.v"
  echo "$rtl_dir/tlk_pkg.sv"
  if [ -n "$partition" ]; then
    echo "$partition"
  fi
  echo "$netlist"
  if [ "$level" = tlk_top ]; then
    echo "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
  fi
  echo "tools/sim/tlk_scan_shift.sv"
  echo "$out/last_flops.sv"
  echo "tools/sim/$bench.sv"
} > "$out/files.f"

start=$(date +%s)
set +e
timeout "$timeout_s" $sim sim -f "$out/files.f" --top "$bench" --seed "$seed" --threads "$threads" \
  --build-threads "$threads" "+scan_lengths=$out/chains.hex" > "$out/shift.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))

grep -E '^SCAN (chain [0-9]+ shift|capture:|FAIL)|ERROR' "$out/shift.log" | head -12 || true
if [ $status -eq 124 ]; then
  fail "no end within $timeout_s s"
fi
if [ $status -ne 0 ] || grep -q 'SCAN FAIL' "$out/shift.log" || ! grep -q "^SCAN PASS $chains chains$" "$out/shift.log"; then
  fail "shift failed (exit $status), see $out/shift.log"
fi
echo "sim-scan: $level: $chains chains show their last flop's capture and shift through exactly their traced lengths in $seconds s"
