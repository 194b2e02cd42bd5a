#!/bin/sh
# Usage: scan_shift.sh NETLIST CHAIN_TABLE
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD:-build/checks/scan_shift}

fail() {
  echo "scan_shift: $1"
  echo "CHECK scan_shift missing 0 FAIL"
  exit 1
}

[ $# -eq 2 ] || fail "give the netlist and the chain table"
netlist=$1
table=$2
[ -f "$netlist" ] || fail "no file $netlist"
[ -f "$table" ] || fail "no file $table"

# CHAIN TABLE
# Columns: chain, tree, length, inverts (1 when the chain inverts its data), first and last flop.
chains=$(awk -F'\t' 'NR > 1 && $1 ~ /^[0-9]+$/ { n++ } END { print n + 0 }' "$table")
[ "$chains" -eq 16 ] || fail "$table lists $chains chains, 16 expected"
plusargs=$(awk -F'\t' 'NR > 1 && $1 ~ /^[0-9]+$/ { printf "+length%d=%d +invert%d=%d ", $1, $3, $1, $4 }' "$table")

# FILES
sh scripts/cell_models.sh "$build" "$netlist" || fail "cell models not made"
filelist=$build/files.f
cp "$build/cells.f" "$filelist"
echo "$netlist" >> "$filelist"
echo tests/scan_shift/scan_shift_tb.sv >> "$filelist"

# RUNS
# With the functional clocks running, and with them stopped as on a tester.
status=0
mismatches=0
for clocks in functional_clocks_on functional_clocks_off; do
  log=$build/$clocks.log
  extra=""
  [ $clocks = functional_clocks_off ] && extra=+functional_clocks_off
  start=$(date +%s)
  # shellcheck disable=SC2086
  sh tools/sim_four_state.sh "$filelist" scan_shift_tb $plusargs $extra ${SCAN_SHIFT_ARGS:-} > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  grep -h '^ERROR' "$log" | head -6
  grep -h '^scan_shift: functional' "$log"
  count=$(sed -n 's/^SCAN_SHIFT \(PASS\|FAIL\) mismatches \([0-9]*\) .*/\2/p' "$log" | tail -1)
  if [ $code -eq 0 ] && grep -q '^SCAN_SHIFT PASS' "$log"; then
    echo "scan_shift $clocks: pass in $seconds s"
  else
    echo "scan_shift $clocks: FAIL in $seconds s, exit status $code (see $log)"
    status=1
  fi
  if [ -n "$count" ] && [ "$mismatches" != missing ]; then
    mismatches=$((mismatches + count))
  else
    mismatches=missing
  fi
done

if [ $status -eq 0 ]; then
  echo "CHECK scan_shift $mismatches 0 PASS"
else
  echo "CHECK scan_shift $mismatches 0 FAIL"
fi
exit $status
