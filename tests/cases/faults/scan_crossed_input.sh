#!/bin/sh
# Usage: scan_crossed_input.sh [NETLIST]
# Writes build/faults/scan_shift/6_final.v, a copy of the final netlist in which chain 5
# takes its scan data from the scan_in[6] port, so that chains 5 and 6 shift the same bits.
set -eu

source=${1:-build/flow/orfs/results/asap7/saki_efe/base/6_final.v}
folder=build/faults/scan_shift
mkdir -p "$folder"

awk '
  /\.[A-Z0-9]+\(scan_in\[5\]\)/ { sub(/\(scan_in\[5\]\)/, "(scan_in[6])"); crossed++ }
  { print }
  END { if (crossed != 1) { print "scan_crossed_input: " crossed + 0 " readers of scan_in[5], 1 expected" > "/dev/stderr"; exit 1 } }
' "$source" > "$folder/6_final.v"
