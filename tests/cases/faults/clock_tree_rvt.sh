#!/bin/sh
# Usage: clock_tree_rvt.sh [DEF]
# Writes build/faults/clock_skew/6_final.def, a copy of the final DEF in which every
# buffer of the encap clock tree (below u_enc_cg.u_icg) takes its RVT master, as a
# leakage recovery that also took the clock buffers would leave it. The encap registers
# then see their clock late against the rest of clk_core.
set -eu

source=${1:-build/flow/orfs/results/asap7/saki_efe/base/6_final.def}
folder=build/faults/clock_skew
mkdir -p "$folder"

# ENCAP ROOT NET
root=$(awk '
  /^NETS / { nets = 1 }
  nets && /^ *- / { net = $2 }
  nets && /\( u_enc_cg\.u_icg GCLK \)/ { print net; exit }
' "$source")
[ -n "$root" ] || { echo "clock_tree_rvt: no net on u_enc_cg.u_icg GCLK in $source" >&2; exit 1; }

# TREE BUFFERS
# Only the threshold changes: the RVT and SLVT cells share their pins, so the routed
# wires still reach them.
awk -v root="$root" '
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && $1 == "-" && $2 ~ ("^clkbuf_[0-9a-z_]*_" root "$") && sub(/_ASAP7_75t_SL /, "_ASAP7_75t_R ") { swapped++ }
  { print }
  END { if (swapped == 0) { print "clock_tree_rvt: no tree buffer under " root > "/dev/stderr"; exit 1 } }
' "$source" > "$folder/6_final.def"
