#!/bin/sh
# Usage: sim_four_state.sh FILELIST TOP [PLUSARGS...]
# Four-state simulation of a netlist with the kit's cell models. Timing checks and
# specify paths are off, so the cells act with zero delay. The exit status is the
# simulator's, which is not zero on $error, a failed assertion or a build error.
set -eu
filelist=$1
top=$2
shift 2
exec poppy sim -nospecify --threads "${SIM_THREADS:-4}" --seed 1 -f "$filelist" --top "$top" "$@"
