#!/usr/bin/env bash
# proves the prefix adder equal to a + b + carry in, for each tree at the widths that the RTL uses
set -euo pipefail
adder=${1:-rtl/xpic_prefix_adder.sv}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for tree in sklansky han_carlson; do
  for width in 3 6 7 14 17 23 27 29 36; do
    cat > "$work/wrap.sv" <<VERILOG
module wrap (input logic [$width-1:0] a, input logic [$width-1:0] b, input logic c, output logic ok);
  logic [$width-1:0] s;
  logic carry;
  xpic_prefix_adder #(.WIDTH($width), .TREE("$tree")) adder (.a(a), .b(b), .carry_in(c), .sum(s), .carry_out(carry));
  assign ok = {carry, s} == ({1'b0, a} + {1'b0, b} + c);
endmodule
VERILOG
    if yosys -p "read_slang $adder $work/wrap.sv --top wrap; flatten; opt; sat -prove ok 1 -verify" \
        > "$work/log" 2>&1 && grep -q "no model found: SUCCESS" "$work/log"; then
      echo "proved $tree $width"
    else
      echo "FAILED $tree $width"
      tail -n 5 "$work/log"
      exit 1
    fi
  done
done
