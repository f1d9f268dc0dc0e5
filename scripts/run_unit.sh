#!/usr/bin/env bash
# Unit testbench runs

set -euo pipefail
cd "$(dirname "$0")/.."

# VERILATE may name another command that takes Verilator's options
verilate=${VERILATE:-verilator}
jobs=${JOBS:-3}
build=${UNIT_BUILD:-build/bench/unit}

# Each unit is named by its top module, and tb/unit/<top>.f lists its files
units=("$@")
if [ ${#units[@]} -eq 0 ]; then
  units=(control_tb)
fi

mkdir -p "$build/logs"
failed=0
for unit in "${units[@]}"; do
  log="$build/logs/$unit.log"

  # build
  echo "unit: building $unit from tb/unit/$unit.f with $verilate"
  if ! $verilate --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module "$unit" \
      -j "$jobs" --build-jobs "$jobs" --Mdir "$build/$unit" -o "$unit" \
      -f "tb/unit/$unit.f" > "$build/logs/$unit.build.log" 2>&1; then
    tail -20 "$build/logs/$unit.build.log"
    echo "unit: $unit FAIL, build failed, see $build/logs/$unit.build.log"
    failed=$((failed + 1))
    continue
  fi

  # run, passing only with a clean exit and a count of no failures
  begin=$(date +%s)
  status=0
  timeout 300 "$build/$unit/$unit" > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - begin ))
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
  if [ "$status" -eq 0 ] && [[ "$summary" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
    echo "unit: $unit PASS in $seconds s, $summary"
  else
    echo "unit: $unit FAIL in $seconds s (exit $status), ${summary:-no summary}, see $log"
    grep -E '^FAIL|%Error|%Fatal' "$log" | head -20 | sed 's/^/    /' || true
    failed=$((failed + 1))
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "unit: FAIL ($failed of ${#units[@]} units)"
  exit 1
fi
echo "unit: PASS (${#units[@]} units)"
