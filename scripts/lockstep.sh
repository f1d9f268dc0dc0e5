#!/usr/bin/env bash
# Lockstep run against the first accepted RTL

set -euo pipefail
cd "$(dirname "$0")/.."

design=designs/psc_top.json
build=build/bench/lockstep
jobs=${JOBS:-3}
seed=1
source_dir=""
commit=""

# VERILATE may name another command that takes Verilator's options
verilate=${VERILATE:-verilator}

while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed="$2"; shift 2 ;;
    --golden-dir) source_dir="$2"; shift 2 ;;
    *) commit="$1"; shift ;;
  esac
done
if [ -z "$source_dir" ] && [ -z "$commit" ]; then
  commit=$(tr -d '[:space:]' < tests/golden_commit)
fi

# Expand the design's RTL patterns and the macro models, either in a commit or in a folder.
list_files() {
  python3 - "$@" <<'EOF'
import fnmatch, glob, json, os, subprocess, sys
kind, where = sys.argv[1], sys.argv[2]
if kind == "commit":
    design = json.loads(subprocess.check_output(["git", "show", f"{where}:designs/psc_top.json"]))
    tree = subprocess.check_output(["git", "ls-tree", "-r", "--name-only", where], text=True).split()
else:
    described = f"{where}/designs/psc_top.json"
    design = json.load(open(described if os.path.exists(described) else "designs/psc_top.json"))
    tree = [name[len(where) + 1:] for name in glob.glob(f"{where}/**/*", recursive=True)]
seen = []
for pattern in design["files"] + ["tb/models/*.sv"]:
    for name in sorted(tree):
        if fnmatch.fnmatchcase(name, pattern) and "/" not in name[len(pattern.rsplit("/", 1)[0]) + 1:]:
            if name not in seen:
                seen.append(name)
print("\n".join(seen))
EOF
}

# take the first accepted RTL
rm -rf "$build/golden"
mkdir -p "$build/golden" "$build/logs"
if [ -n "$commit" ]; then
  echo "lockstep: taking the first accepted RTL from commit $commit"
  mapfile -t golden < <(list_files commit "$commit")
  for name in "${golden[@]}"; do
    mkdir -p "$build/golden/$(dirname "$name")"
    git show "$commit:$name" > "$build/golden/$name"
  done
else
  echo "lockstep: taking the first accepted RTL from $source_dir"
  mapfile -t golden < <(list_files folder "$source_dir")
  for name in "${golden[@]}"; do
    mkdir -p "$build/golden/$(dirname "$name")"
    cp "$source_dir/$name" "$build/golden/$name"
  done
fi
echo "lockstep: ${#golden[@]} files"

# carry the later changes that move egress beats on purpose into the reference
# The fix of design review finding R25 moves some beats one cycle earlier, the read grants' rules of finding R27
# (bank parity, clash order and start rule) move beats of frames that share a source, and the registered APB reset
# of finding R39 moves the first APB completion after power-up one apb_clk edge later. The patches are applied in
# this order and without fuzz, because a hunk that lands in the wrong place would weaken the proof.
reference_patches=(tests/cases/lockstep/r25_reference.patch tests/cases/lockstep/bank_parity_reference.patch
  tests/cases/lockstep/apb_reset_reference.patch)
rm -f "$build/logs/patch.log"
for reference_patch in "${reference_patches[@]}"; do
  echo "lockstep: applying $reference_patch"
  if ! patch -d "$build/golden" -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
      < "$reference_patch" >> "$build/logs/patch.log" 2>&1; then
    cat "$build/logs/patch.log"
    echo "lockstep: $reference_patch does not apply to the first accepted RTL"
    exit 1
  fi
done

# prefix every module, package and interface of the first accepted RTL with golden_
mapfile -t names < <(cat "${golden[@]/#/$build/golden/}" |
  sed -n 's/^[[:space:]]*\(module\|package\|interface\)[[:space:]]\+\([A-Za-z_][A-Za-z0-9_]*\).*/\2/p' | sort -u)
echo "lockstep: renaming ${#names[@]} modules and packages"
pattern=$(IFS='|'; echo "${names[*]}")
for name in "${golden[@]}"; do
  perl -pi -e "s/\\b($pattern)\\b/golden_\$1/g" "$build/golden/$name"
done

# current RTL
mapfile -t current < <(python3 - "$design" <<'EOF'
import glob, json, sys
design = json.load(open(sys.argv[1]))
seen = []
for pattern in design["files"] + ["tb/models/*.sv"]:
    for name in sorted(glob.glob(pattern)):
        if name not in seen:
            seen.append(name)
print("\n".join(seen))
EOF
)

# build both designs into one bench
# kit cell models for the cells that the RTL instantiates
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
library=()
for model in "$cells"/asap7sc7p5t_*_RVT_*.v; do
  library+=(-v "$model")
done
echo "lockstep: building"
start=$(date +%s)
if ! $verilate --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module psc_lockstep_tb \
    -j "$jobs" --build-jobs "$jobs" --Mdir "$build/obj" -o psc_lockstep_tb \
    "${library[@]}" "${current[@]}" "${golden[@]/#/$build/golden/}" tb/psc_tb_pkg.sv tb/psc_lockstep_tb.sv \
    > "$build/logs/build.log" 2>&1; then
  tail -20 "$build/logs/build.log"
  echo "lockstep: build failed, see $build/logs/build.log"
  exit 1
fi
echo "lockstep: built in $(( $(date +%s) - start )) s"

# run
period=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")
"$build/obj/psc_lockstep_tb" +seed="$seed" +verilator+error+limit+1000 +period_ns="$period" 2>&1 |
  tee "$build/logs/run.log" | grep -v '^- '
if [ "$(grep -v '^- ' "$build/logs/run.log" | tail -1)" = "BENCH PASS" ] && ! grep -q '%Error' "$build/logs/run.log"; then
  echo "lockstep: PASS, no port differs in any cycle"
else
  echo "lockstep: FAIL, see $build/logs/run.log"
  exit 1
fi
