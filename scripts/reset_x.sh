#!/bin/bash
set -euo pipefail
database=$1
out=$2
mkdir -p $out/rtl
start=$SECONDS

# the kit's own models of the cells in its clock_gate wrapper
case $KIT in
  asap7) models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v ;;
  ihp) models="$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v" ;;
  *) echo "FAIL reset_x: unknown kit $KIT"; exit 1 ;;
esac

# Icarus reads no concurrent assertion, so the RTL is simulated without them
for file in $VERILOG_FILES; do
  grep -v "assert property" $file > $out/rtl/$(basename $file)
done

iverilog -g2012 -DXPIC_TAPS=$XPIC_TAPS -o $out/rtl.vvp -s reset_x_tb $(dirname $0)/reset_x_tb.sv $out/rtl/*.sv $models > $out/rtl_compile.log 2>&1 \
  || { cat $out/rtl_compile.log; echo "FAIL reset_x: no RTL simulation built"; exit 1; }
vvp -n $out/rtl.vvp | tee $out/rtl.log
grep -qx "RESET X PASS" $out/rtl.log
echo "reset_x: RTL of $KIT in $((SECONDS - start)) s"

# the same on the database's netlist, with scan_en low
start=$SECONDS
$(dirname $0)/netlist.sh $database $out/netlist
iverilog -g2012 -DXPIC_TAPS=$XPIC_TAPS -o $out/netlist.vvp -s reset_x_tb $(dirname $0)/reset_x_tb.sv $out/netlist/netlist.v $out/netlist/cells.v \
  $out/netlist/clock_gates.v > $out/netlist_compile.log 2>&1 \
  || { cat $out/netlist_compile.log; echo "FAIL reset_x: no netlist simulation built"; exit 1; }
vvp -n $out/netlist.vvp | tee $out/netlist.log
grep -qx "RESET X PASS" $out/netlist.log
echo "reset_x: netlist of $database in $((SECONDS - start)) s"
