#!/bin/sh
# Usage: idle_gate_on.sh [NETLIST]
# Writes build/faults/idle_power/6_final.v, a copy of the final netlist in which the
# enable register of the encap root clock gate (u_idle_ctrl.enc_clk_en_q) takes a
# constant 1 at D. It resets to 1 as before and never clears, so the encap tree keeps
# running when the block is idle.
set -eu

source=${1:-build/flow/orfs/results/asap7/saki_efe/base/6_final.v}
folder=build/faults/idle_power
mkdir -p "$folder"

# The register is tied rather than the gate's ENA pin. With ENA alone tied on, the
# workload run corrupted encap packets and failed before any power was measured.
awk -v tied_on="1'b1" '
  index($0, "\\u_idle_ctrl.enc_clk_en_q$") { inside = 1 }
  inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(" tied_on ")"); tied++; inside = 0 }
  inside && /\);/ { inside = 0 }
  { print }
  END { if (tied != 1) { print "idle_gate_on: u_idle_ctrl.enc_clk_en_q not found" > "/dev/stderr"; exit 1 } }
' "$source" > "$folder/6_final.v"
