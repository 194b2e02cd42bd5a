#!/bin/sh
# Usage: eco_source.sh OUT_DIR PATCH...
# A copy of the frozen RTL, bench, reference model and design file with ECO patches
# applied in the order given. The copy's design file names the copied files, so the
# sign-off command and synthesis read the patched sources from the project's root.
set -eu
out=$1
shift

rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb model design.json "$out"
for patch_file in "$@"; do
    [ -f "$patch_file" ] || { echo "eco_source: no patch $patch_file"; exit 1; }
    patch -d "$out" -p1 --no-backup-if-mismatch -s < "$patch_file" || { echo "eco_source: $patch_file does not apply"; exit 1; }
    if find "$out" -name '*.rej' | grep -q .; then
        echo "eco_source: rejected parts of $patch_file left in $out"
        exit 1
    fi
done

python3 - "$out" <<'PYTHON'
import json, sys
out = sys.argv[1]
path = out + "/design.json"
design = json.load(open(path))
prefix = lambda name: out + "/" + name
design["files"] = [prefix(name) for name in design["files"]]
design["bench"]["files"] = [prefix(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [prefix(name) for name in design["bench"]["inc"]]
design["model"] = prefix(design["model"])
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PYTHON
echo "eco_source: $* applied in $out"
