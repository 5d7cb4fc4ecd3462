#!/bin/sh
# Chain length of one level from its flop count and the package's chain count
#
#   scripts/scan_chains.sh COUNTS PACKAGE PARAMETER
#
# Fails when a chain would hold more than 1,000 flops.
set -e
counts=$1
package=$2
parameter=$3
flops=$(awk '$1 == "flops" { print $2 }' "$counts")
chains=$(sed -n "s/.*localparam int $parameter = \([0-9]*\);.*/\1/p" "$package")
if [ -z "$flops" ] || [ -z "$chains" ] || [ "$chains" -lt 1 ]; then
  echo "scan_chains: no flop count in $counts or no $parameter in $package" >&2
  exit 1
fi
longest=$(( (flops + chains - 1) / chains ))
shortest=$(( flops / chains ))
least=$(( (flops + 999) / 1000 ))
echo "$(awk '$1 == "level" { print $2 }' "$counts"): $flops flops in $parameter = $chains chains of $shortest to $longest (at least $least chains needed)"
if [ "$longest" -gt 1000 ]; then
  echo "scan_chains: $parameter = $chains gives chains of $longest flops, over 1,000" >&2
  exit 1
fi
