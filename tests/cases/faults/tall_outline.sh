#!/bin/sh
# Usage: tall_outline.sh [DEF]
# Writes build/faults/outline/6_final.def, a copy of the square layout whose die and rows
# take the first chip's outline of 181.44 x 272.16 um.
set -eu

source=${1:-build/flow/orfs/results/asap7/saki_efe/square/6_final.def}
folder=build/faults/outline
mkdir -p "$folder"

sed -e 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 181440 272160 ) ;/' "$source" > "$folder/6_final.def"
