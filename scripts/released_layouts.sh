#!/bin/sh
# Usage: released_layouts.sh [RESULTS]
# The rebuilt 1.0 and 1.1 layouts must equal the released ones, DEF for DEF. RESULTS is
# the folder that holds the flow variants (base and seq_exhausted).
results=${1:-build/flow/orfs/results/asap7/saki_efe}
status=0

while read -r release sum variant; do
    case $release in \#*|"") continue ;; esac
    def=$results/$variant/6_final.def
    if [ ! -f "$def" ]; then
        echo "released_layouts: release $release, no $def"
        status=1
        continue
    fi
    have=$(sha256sum "$def" | cut -d' ' -f1)
    if [ "$have" = "$sum" ]; then
        echo "released_layouts: release $release, $def equals the released DEF (${sum%${sum#????????????????}}...)"
    else
        echo "released_layouts: release $release, $def has sha256 $have, the released DEF $sum"
        status=1
    fi
done < scripts/released_layouts.txt

if [ $status -ne 0 ]; then
    echo "CHECK released_layouts changed equal FAIL"
    exit 1
fi
echo "CHECK released_layouts equal equal PASS"
