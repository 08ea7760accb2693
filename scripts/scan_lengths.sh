#!/bin/sh
# Plusargs with each chain's length from the stitch report, once the netlist
# is seen to hold exactly that many scan flops
# usage: scan_lengths.sh SCAN_CHAINS_REPORT NETLIST CHAINS
report=$1 netlist=$2 chains=$3
[ -f "$report" ] && [ -f "$netlist" ] || { echo "scan_lengths: missing $report or $netlist" >&2; exit 1; }
listed=$(grep -c '^chain [0-9]*: [0-9]* flops' "$report")
[ "$listed" -eq "$chains" ] || { echo "scan_lengths: $report lists $listed chains, not $chains" >&2; exit 1; }
total=$(sed -n 's/^chain [0-9]*: \([0-9]*\) flops.*/\1/p' "$report" | awk '{ sum += $1 } END { print sum }')
flops=$(grep -c '^ *sg13g2_sdf[a-z]*_[0-9]* ' "$netlist")
[ "$flops" -eq "$total" ] || { echo "scan_lengths: $netlist has $flops scan flops, the chains $total" >&2; exit 1; }
sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops.*/+chain\1=\2/p' "$report" | tr '\n' ' '
echo
