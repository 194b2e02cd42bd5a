#!/bin/sh
# tools/equiv.sh OUT_DIR NETLIST RTL... : the placed netlist against the RTL.
set -e
out=$1
netlist=$2
shift 2

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in L R SL; do
    for lib in INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
               AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
        libs="$libs $lib_dir/asap7sc7p5t_$lib"
    done
done
for macro in fakeram_256x128 fakeram7_64x256 fakeregfile_128x64; do
    libs="$libs $lib_dir/$macro.lib"
done

# The checker refuses paths through links and inputs in its own folder.
rm -rf "$out"
mkdir -p "$out/in"
real=$(cd "$out" && pwd -P)
lib_flags=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
done
# The chains end at scan_out, which functional mode holds at 0, so the scan outputs
# leave both sides and scan_en is held at 0 in the job.
gatesyn ref --top saki_efe $lib_flags --remove-port scan_out \
    --blackbox fakeram_256x128 --blackbox fakeram7_64x256 --blackbox fakeregfile_128x64 \
    -o "$real/in/ref.v" "$@" > "$real/ref.log" 2>&1 || { tail -20 "$real/ref.log"; exit 1; }
python3 - "$netlist" "$real/in/net.v" <<'PYTHON' || { echo "equivalence: scan_out not found in $netlist"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module saki_efe\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in head.group(1).split(",")]
if "scan_out" not in ports or "output [15:0] scan_out;" not in text:
    sys.exit(1)
ports.remove("scan_out")
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text = text.replace("output [15:0] scan_out;", "wire [15:0] scan_out;", 1)
open(sys.argv[2], "w").write(text)
PYTHON
cp -r build/flow/synth/stages "$real/in/stages"
list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed "s|@LIBS@|$list|" tools/equiv.yaml > "$real/job.yaml"

cd "$real"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "equivalence: exit $status, not proved"
    exit 1
fi
echo "equivalence: proved"
