#!/bin/sh
# Usage: slvt_swap.sh [DEF]
# Writes build/faults/slvt/6_final.def, a copy of the final DEF whose logic cells all
# take their SLVT masters, as a repair limited to the fastest library would leave them.
set -eu

source=${1:-build/flow/orfs/results/asap7/saki_efe/base/6_final.def}
folder=build/faults/slvt
mkdir -p "$folder"

# Fill, decap and tap cells keep their masters, since the check leaves them out.
awk '
  /^COMPONENTS / { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  inside && $1 == "-" && $3 !~ /^(FILLER|DECAP|TAPCELL)/ {
    sub(/_ASAP7_75t_(R|L) /, "_ASAP7_75t_SL ")
  }
  { print }
' "$source" > "$folder/6_final.def"
