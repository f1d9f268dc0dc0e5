#!/bin/bash
# Equivalence of a synthesized level with its RTL
set -euo pipefail

level=$1
build=$2
netlist=$3
threads=$4
vts=$5
shift 5
sources=("$@")
root=$(pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# Work in the real folder, since the checker refuses a path through a link
work=$(realpath -m "$build")/equivalence
rm -rf "$work"
mkdir -p "$work/in"
echo "equivalence of $netlist with the RTL of $level, in $work"

# Collect the slow-corner cells and the memories
libraries=()
for vt in $vts; do
    for group in SIMPLE INVBUF AO OA; do
        libraries+=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz)
    done
    libraries+=("$platform"/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib)
done
for macro in fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46; do
    libraries+=("$platform/lib/NLDM/$macro.lib")
done
library_flags=()
for library in "${libraries[@]}"; do
    library_flags+=(--lib "$library")
done

# Write the reference from the RTL, without the scan outputs
echo "writing the reference"
(cd "$root" && gatesyn ref --top "$level" "${library_flags[@]}" --threads "$threads" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}") > "$work/ref.log" 2>&1
cp -r "$build/stages" "$work/in/stages"

# Copy the netlist with its scan outputs turned into wires
# Stitched chains drive scan_out, which the RTL ties low, so the port is compared in neither design.
python3 - "$netlist" "$level" "$work/in/net.v" <<'EOF_PY'
import re, sys
source, top, target = sys.argv[1:]
text = open(source).read()
start = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*\(", text).start()
end = text.index("endmodule", start)
module = text[start:end]
header_end = module.index(");")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", module[:header_end])
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", module[header_end:])
open(target, "w").write(text[:start] + header + body + text[end:])
EOF_PY

# Write the job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo -n "liberty_files: ["
    printf "'%s', " "${libraries[@]}" | sed 's/, $//'
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['core_clk']"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']"
    echo "threads: $threads"
    echo "budget_wall_s: 3600"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Prove the netlist equal to the reference
echo "proving, at most an hour"
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
tail -n 5 "$work/eqcheck.out"
case $status in
    0) echo "equivalence of $level: PASS" ;;
    1) echo "equivalence of $level: FAIL, the netlist differs from the RTL" ;;
    2) echo "equivalence of $level: FAIL, no answer within the budget" ;;
    *) echo "equivalence of $level: FAIL, exit $status" ;;
esac
exit $status
