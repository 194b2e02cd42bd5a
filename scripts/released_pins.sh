#!/bin/sh
# Usage: released_pins.sh REBUILT_PINS COMMITTED_PINS REBUILT_STAGE_DEF FROZEN_START_DEF
# The pin file written from the rebuilt release 1.2 stage must equal the committed one.
# Only then is the rebuilt stage copied to the frozen check's start, so that a moved
# rebuild can never serve as the reference.
rebuilt=$1
committed=$2
stage=$3
start=$4

rm -f "$start"
for file in "$rebuilt" "$committed" "$stage"; do
    if [ ! -f "$file" ]; then
        echo "released_pins: no $file"
        echo "CHECK released_pins missing equal FAIL"
        exit 1
    fi
done

if ! diff "$committed" "$rebuilt" > "$start.diff"; then
    echo "released_pins: $rebuilt and $committed differ in $(grep -c '^[<>] place_pin' "$start.diff") lines:"
    head -6 "$start.diff"
    echo "CHECK released_pins differ equal FAIL"
    exit 1
fi

cp "$stage" "$start"
echo "released_pins: $(grep -c '^place_pin' "$committed") pins equal, $start is the frozen start"
echo "CHECK released_pins equal equal PASS"
