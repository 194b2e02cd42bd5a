#!/bin/sh
# Usage: reset_x.sh NETLIST...
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD:-build/checks/reset_x}

fail() {
  echo "reset_x: $1"
  echo "CHECK reset_x missing 0 FAIL"
  exit 1
}

[ $# -gt 0 ] || fail "no netlist given"
for design in "$@"; do
  [ -f "$design" ] || fail "no file $design"
done

# FILES
sh scripts/cell_models.sh "$build" "$@" || fail "cell models not made"
filelist=$build/files.f
cp "$build/cells.f" "$filelist"
for design in "$@"; do
  echo "$design" >> "$filelist"
done
echo tests/reset_x/reset_x_tb.sv >> "$filelist"

# RUNS
# Power-on with the core PLL running, then as a low-mode part whose core PLL never starts.
status=0
events=0
for part in pll_a_running pll_a_off; do
  log=$build/$part.log
  plusarg=""
  [ $part = pll_a_off ] && plusarg=+pll_a_off
  start=$(date +%s)
  sh tools/sim_four_state.sh "$filelist" reset_x_tb $plusarg ${RESET_X_ARGS:-} > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  grep -h '^ERROR' "$log" | head -3
  grep -h '^reset_x:' "$log"
  count=$(sed -n 's/^RESET_X \(PASS\|FAIL\) unknown_events \([0-9]*\)$/\2/p' "$log" | tail -1)
  if [ $code -eq 0 ] && grep -q '^RESET_X PASS' "$log"; then
    echo "reset_x $part: pass in $seconds s"
  else
    echo "reset_x $part: FAIL in $seconds s, exit status $code (see $log)"
    status=1
  fi
  if [ -n "$count" ] && [ "$events" != missing ]; then
    events=$((events + count))
  else
    events=missing
  fi
done

if [ $status -eq 0 ]; then
  echo "CHECK reset_x $events 0 PASS"
else
  echo "CHECK reset_x $events 0 FAIL"
fi
exit $status
