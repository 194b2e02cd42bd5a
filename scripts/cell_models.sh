#!/bin/sh
# Usage: cell_models.sh FOLDER NETLIST...
# Writes FOLDER/cells.f, the cell and macro models that a netlist of the design needs.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
folder=$1
shift
mkdir -p "$folder/cells"

# The kit ships RVT models only. LVT and SLVT copies are made from the same files, and
# the physical cells (taps, decap, fill) get empty modules.
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
list=$folder/cells.f
: > "$list"
for source in "$stdcell"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$source")
  echo "-v $source" >> "$list"
  for flavour in L SL; do
    copy="$folder/cells/$(echo "$name" | sed "s/_RVT_/_${flavour}VT_/")"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$source" > "$copy"
    echo "-v $copy" >> "$list"
  done
done
grep -hoE '^\s*(TAPCELL|DECAP|FILLER)[A-Za-z0-9_]*_ASAP7_75t_(R|L|SL)\b' "$@" | sort -u |
  sed 's/^ *\(.*\)/module \1 (); endmodule/' > "$folder/cells/physical.v"
echo "-v $folder/cells/physical.v" >> "$list"
for model in "$root"/model/macros/*.sv; do
  echo "$model" >> "$list"
done
