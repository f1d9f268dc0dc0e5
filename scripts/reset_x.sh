#!/usr/bin/env bash
# Unknown outputs around reset

set -euo pipefail
cd "$(dirname "$0")/.."

# FOUR_STATE_SIM names the four-state simulator with its options
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "reset_x: FAIL, FOUR_STATE_SIM is not set (make reset-x sets it)"
  exit 1
fi
design=designs/psc_top.json
build=build/ownsim/reset_x
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed="$2"; shift 2 ;;
    --build) build="$2"; shift 2 ;;
    --design) design="$2"; shift 2 ;;
    *) echo "usage: $0 [--seed N] [--build DIR] [--design FILE]"; exit 2 ;;
  esac
done
mkdir -p "$build"

# List the RTL, the memory models, the kit cells it instantiates and the bench
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
python3 - "$design" > "$build/files.f" <<'EOF'
import glob, json, sys
design = json.load(open(sys.argv[1]))
seen = []
for pattern in design["files"] + ["tb/models/*.sv"]:
    for name in sorted(glob.glob(pattern)):
        if name not in seen:
            seen.append(name)
print("\n".join(seen))
EOF
for model in "$cells"/asap7sc7p5t_*_RVT_*.v; do
  echo "-v $model" >> "$build/files.f"
done
echo tb/xcheck/reset_x_tb.sv >> "$build/files.f"
echo "reset_x: $(grep -c . "$build/files.f") files, four-state from unknown, seed $seed"

# Run, and pass only on the bench's own verdict
start=$(date +%s)
status=0
# shellcheck disable=SC2086
$FOUR_STATE_SIM -f "$build/files.f" --top reset_x_tb +seed="$seed" > "$build/run.log" 2>&1 || status=$?
grep '^reset_x:\|RESET X' "$build/run.log" || true
seconds=$(( $(date +%s) - start ))
if [ "$status" -eq 0 ] && grep -q '^RESET X PASS' "$build/run.log" && ! grep -q 'RESET X FAIL\|FINDING' "$build/run.log"; then
  echo "reset_x: PASS in $seconds s"
  exit 0
fi
grep -i -m 5 'error' "$build/run.log" | grep -v 'RESET X FAIL' || true
echo "reset_x: FAIL (exit $status) in $seconds s, see $build/run.log"
exit 1
