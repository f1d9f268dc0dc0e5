#!/usr/bin/env bash
# Top-level testbench runs

set -euo pipefail
cd "$(dirname "$0")/.."

seed=""
jobs=${JOBS:-3}

# VERILATE may name another command that takes Verilator's options
verilate=${VERILATE:-verilator}
design=${BENCH_DESIGN:-designs/psc_top.json}
build=${BENCH_BUILD:-build/bench/run}

while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed="+seed=$2"; shift 2 ;;
    --jobs) jobs="$2"; shift 2 ;;
    --build) build="$2"; shift 2 ;;
    *) break ;;
  esac
done
selected=("$@")

# read the design description
mapfile -t files < <(python3 - "$design" <<'EOF'
import glob, json, sys
design = json.load(open(sys.argv[1]))
seen = []
for pattern in design["files"] + design["bench"]["files"]:
    for name in sorted(glob.glob(pattern)):
        if name not in seen:
            seen.append(name)
print("\n".join(seen))
EOF
)
top=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['bench']['top'])" "$design")
timescale=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['bench'].get('timescale') or '1ns/1ps')" "$design")
period=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")
mapfile -t runs < <(python3 -c "import json,sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")

# build
mkdir -p "$build/logs"
# kit cell models for the cells that the RTL instantiates
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
library=()
for model in "$cells"/asap7sc7p5t_*_RVT_*.v; do
  library+=(-v "$model")
done
echo "bench: building $top from ${#files[@]} files with $verilate"
start=$(date +%s)
if ! $verilate --binary --timing -Wno-fatal --timescale "$timescale" --top-module "$top" \
    -j "$jobs" --build-jobs "$jobs" --Mdir "$build/obj" -o "$top" \
    "${library[@]}" "${files[@]}" > "$build/logs/build.log" 2>&1; then
  tail -20 "$build/logs/build.log"
  echo "bench: build failed, see $build/logs/build.log"
  exit 1
fi
echo "bench: built in $(( $(date +%s) - start )) s"

# run
run_one() {
  local plusargs=$1
  local name log begin last seconds
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  begin=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build/obj/$top" $plusargs $seed +verilator+error+limit+1000 +period_ns="$period" > "$log" 2>&1 || true
  seconds=$(awk -v ns=$(( $(date +%s%N) - begin )) 'BEGIN { printf "%.1f", ns / 1e9 }')
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    printf 'bench: %-24s PASS %6s s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
    echo "PASS $name $seconds" >> "$build/logs/results.txt"
  else
    printf 'bench: %-24s FAIL %6s s  see %s\n' "$name" "$seconds" "$log"
    grep -m 3 '%Error' "$log" | sed 's/^/    /' || true
    echo "FAIL $name $seconds" >> "$build/logs/results.txt"
  fi
}

begin=$(date +%s)
rm -f "$build/logs/results.txt"
touch "$build/logs/results.txt"
for plusargs in "${runs[@]}"; do
  # a run may take a list of tests
  tests=$(echo "$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p' | tr ',' ' ')
  skip=${#selected[@]}
  for test in $tests; do
    if [[ " ${selected[*]} " =~ " $test " ]]; then
      skip=0
    fi
  done
  if [ "$skip" -gt 0 ]; then
    continue
  fi
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  echo "bench: starting $plusargs"
  run_one "$plusargs" &
done
wait
if [ ! -s "$build/logs/results.txt" ]; then
  echo "bench: FAIL, no run of the design description matches ${selected[*]}"
  exit 1
fi
echo "bench: runs took $(( $(date +%s) - begin )) s with $jobs at a time, $(awk '{ total += $3 } END { printf "%.1f", total }' "$build/logs/results.txt") s one after another"
if grep -q '^FAIL' "$build/logs/results.txt"; then
  echo "bench: FAIL ($(grep -c '^FAIL' "$build/logs/results.txt") of $(wc -l < "$build/logs/results.txt") runs)"
  exit 1
fi
echo "bench: PASS ($(wc -l < "$build/logs/results.txt") runs)"
