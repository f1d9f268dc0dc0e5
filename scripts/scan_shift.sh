#!/usr/bin/env bash
# Scan shift through every chain

set -euo pipefail
cd "$(dirname "$0")/.."

# FOUR_STATE_SIM names the four-state simulator with its options
if [ -z "${FOUR_STATE_SIM:-}" ]; then
  echo "scan_shift: FAIL, FOUR_STATE_SIM is not set (make scan-shift sets it)"
  exit 1
fi
stage=6_final
fallback=""
seed=1
build=build/ownsim/scan
layout=build
declare -A netlist
levels=()
while [ $# -gt 0 ]; do
  case "$1" in
    --stage) stage="$2"; shift 2 ;;
    --fallback) fallback="$2"; shift 2 ;;
    --netlist) netlist[${2%%=*}]="${2#*=}"; shift 2 ;;
    --seed) seed="$2"; shift 2 ;;
    --build) build="$2"; shift 2 ;;
    --layout) layout="$2"; shift 2 ;;
    psc_slice|psc_switch|psc_top) levels+=("$1"); shift ;;
    *)
      echo "usage: $0 [--stage STAGE] [--fallback STAGE] [--netlist LEVEL=PATH]... [--seed N] [--build DIR] [--layout DIR] [LEVEL]..."
      exit 2
      ;;
  esac
done
[ ${#levels[@]} -gt 0 ] || levels=(psc_slice psc_switch psc_top)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# Pick a level's netlist: given, of the stage, or of the fallback stage when asked
netlist_of() {
  local level=$1
  if [ -n "${netlist[$level]:-}" ]; then
    echo "${netlist[$level]}"
  elif [ -f "$layout/$level/$stage.v" ] || [ -z "$fallback" ]; then
    echo "$layout/$level/$stage.v"
  else
    echo "scan_shift: $level has no $stage netlist, taking $fallback" >&2
    echo "$layout/$level/$fallback.v"
  fi
}

run_level() {
  local level=$1
  local out=$build/$level
  local main partitions=() inputs=() start
  main=$(netlist_of "$level")
  if [ "$level" = psc_top ]; then
    partitions=("$(netlist_of psc_slice)" "$(netlist_of psc_switch)")
  fi
  for file in "$main" "${partitions[@]}"; do
    if [ ! -f "$file" ]; then
      echo "scan_shift: $level: netlist $file is missing"
      return 1
    fi
  done
  rm -rf "$out"
  mkdir -p "$out"
  echo "scan_shift: $level from $main ${partitions[*]}"

  # Trace the chains in the netlist
  for file in "${partitions[@]}"; do
    inputs+=(--partition "$file")
  done
  if ! python3 scripts/scan_chains.py "$main" "${inputs[@]}" --cells "$cells" --models tb/models --out "$out"; then
    echo "scan_shift: $level: the chains could not be traced"
    return 1
  fi

  # List the kit cells, the low-threshold twins, the memory models, the netlists and the bench
  {
    for model in "$cells"/asap7sc7p5t_*_RVT_*.v "$cells"/empty.v "$out"/threshold_models.v; do
      echo "-v $model"
    done
    ls tb/models/*.sv
    printf '%s\n' "${partitions[@]}" "$main" tb/scan/scan_shift_tb.sv
  } > "$out/files.f"

  # Shift
  start=$(date +%s)
  local status=0
  # shellcheck disable=SC2086
  $FOUR_STATE_SIM -f "$out/files.f" --top scan_shift_tb +incdir+"$out" +seed="$seed" > "$out/run.log" 2>&1 || status=$?
  grep '^scan:\|SCAN' "$out/run.log" || true
  echo "scan_shift: $level: simulated in $(( $(date +%s) - start )) s"
  if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$out/run.log"; then
    grep -i -m 5 'error' "$out/run.log" || true
    echo "scan_shift: $level: shift failed (exit $status), see $out/run.log"
    return 1
  fi
}

failed=0
results=()
for level in "${levels[@]}"; do
  begin=$(date +%s)
  if run_level "$level"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  results+=("$(printf '%-10s %s %4d s' "$level" "$verdict" $(( $(date +%s) - begin )))")
done
echo "scan_shift: results"
printf '  %s\n' "${results[@]}"
if [ "$failed" -ne 0 ]; then
  echo "scan_shift: FAIL"
  exit 1
fi
echo "scan_shift: PASS"
