#!/bin/sh
# Usage: reset_open_d.sh [NETLIST]
# Writes build/faults/reset_x/6_final.v, a copy of the final netlist in which the D pin
# of u_ahb_regs.error_first_q is left open, as a lost connection after an ECO would
# leave it. The register has a synchronous reset, so it never leaves X, and neither do
# ahb_hreadyout and ahb_hresp once the bus reset is released.
set -eu

source=${1:-build/flow/orfs/results/asap7/saki_efe/base/6_final.v}
folder=build/faults/reset_x
mkdir -p "$folder"

awk '
  index($0, "\\u_ahb_regs.error_first_q$") { print " wire error_first_open;"; inside = 1 }
  inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(error_first_open)"); opened++; inside = 0 }
  inside && /\);/ { inside = 0 }
  { print }
  END { if (opened != 1) { print "reset_open_d: u_ahb_regs.error_first_q not found" > "/dev/stderr"; exit 1 } }
' "$source" > "$folder/6_final.v"
