#!/bin/bash
set -euo pipefail
database=$1
listing=$2
out=$3
start=$SECONDS

$(dirname $0)/netlist.sh $database $out

# every scan flop on a chain
scan_cell=${SCAN_SWAP#* }
flops=$(grep -c "^ $scan_cell" $out/netlist.v || true)
listed=$(wc -l < $listing)
if [ "$flops" -eq 0 ] || [ "$flops" -ne "$listed" ]; then
  echo "FAIL scan_shift: $flops scan flops in the netlist, $listed in $listing"
  exit 1
fi
lengths=$(awk '{count[$1]++} END {for (chain in count) printf "+chain%d=%d ", chain, count[chain]}' $listing)

# a chain of QN outputs inverts at every flop
invert=0
if [ "${SCAN_PINS##* }" = QN ]; then
  invert=1
fi

iverilog -g2012 -o $out/scan_shift.vvp -s scan_shift_tb $(dirname $0)/scan_shift_tb.sv $out/netlist.v $out/cells.v \
  $out/clock_gates.v > $out/compile.log 2>&1 || { cat $out/compile.log; echo "FAIL scan_shift: no simulation built"; exit 1; }
vvp -n $out/scan_shift.vvp +invert=$invert $lengths | tee $out/scan_shift.log
grep -qx "SCAN SHIFT PASS" $out/scan_shift.log
echo "scan_shift: $flops flops of $database in $((SECONDS - start)) s"
