#!/bin/sh
# Moves cry_in_tvalid one M4 track (48 nm) north in the square layout's final DEF, onto
# the free track between it and its neighbour.
set -eu

def=build/flow/orfs/results/asap7/saki_efe/square/6_final.def
sed -i '/^    - cry_in_tvalid + NET/,/;$/ s/+ \(FIXED\|PLACED\) ( \([0-9]*\) 57612 )/+ \1 ( \2 57660 )/' "$def"
grep -A3 '^    - cry_in_tvalid + NET' "$def" | grep -q '57660 )' || { echo "moved_pin: cry_in_tvalid not found at y 57.612 um"; exit 1; }
