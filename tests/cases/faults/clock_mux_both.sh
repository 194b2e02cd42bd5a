#!/bin/sh
# Usage: clock_mux_both.sh [NETLIST]
# Writes build/faults/mode_switch/6_final.v, a copy of the final netlist in which the
# pll_a enable of the core clock mux output gate (u_core_clk_mux.u_clk_or, pin A2) is
# tied on. pll_a then always reaches clk_core, and with pll_b selected both clocks pass.
set -eu

source=${1:-build/flow/orfs/results/asap7/saki_efe/base/6_final.v}
folder=build/faults/mode_switch
mkdir -p "$folder"

awk -v tied_on="1'b1" '
  index($0, "\\u_core_clk_mux.u_clk_or ") { inside = 1 }
  inside && /\.A2\(/ { sub(/\.A2\([^)]*\)/, ".A2(" tied_on ")"); tied++; inside = 0 }
  inside && /\);/ { inside = 0 }
  { print }
  END { if (tied != 1) { print "clock_mux_both: u_core_clk_mux.u_clk_or not found" > "/dev/stderr"; exit 1 } }
' "$source" > "$folder/6_final.v"
