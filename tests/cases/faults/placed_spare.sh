#!/bin/sh
# Writes build/faults/spares/placed.def, a copy of the square layout in which the first
# spare flop is PLACED instead of FIXED.
set -eu

source=build/flow/orfs/results/asap7/saki_efe/square/6_final.def
mkdir -p build/faults/spares
sed '/^    - spare_000_sdfh_0 /,/;$/ s/+ FIXED (/+ PLACED (/' "$source" > build/faults/spares/placed.def
grep -A2 '^    - spare_000_sdfh_0 ' build/faults/spares/placed.def | grep -q 'PLACED' \
    || { echo "placed_spare: no spare_000_sdfh_0 in $source"; exit 1; }
