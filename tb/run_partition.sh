#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

rtl_dir=${RTL_DIR:-rtl}
build=build/partition
mkdir -p "$build"
if [ ! -d "$rtl_dir" ]; then
  echo "PARTITION FAIL no RTL folder $rtl_dir"
  exit 1
fi

# RTL FILES
# The partition's own file list, read from the folder that RTL_DIR names.
rtl=()
if [ -f designs/isar_target.json ]; then
  mapfile -t rtl < <(RTL_DIR=$rtl_dir python3 -c '
import json, os
design = json.load(open("designs/isar_target.json"))
for folder in design.get("inc") or []:
    print("-I" + os.path.expandvars(folder))
for name in design["files"]:
    name = os.path.expandvars(name)
    if name.startswith("rtl/"):
        name = os.path.join(os.environ["RTL_DIR"], name[len("rtl/"):])
    print(name)')
else
  rtl+=("$rtl_dir/isar_pkg.sv")
  for file in "$rtl_dir"/*.sv; do
    [ "$file" = "$rtl_dir/isar_pkg.sv" ] || rtl+=("$file")
  done
fi
if [ ${#rtl[@]} -eq 0 ]; then
  echo "PARTITION FAIL no RTL files listed"
  exit 1
fi

# KIT MODELS
if [ -z "${PDK_ROOT:-}" ]; then
  echo "PARTITION FAIL PDK_ROOT is not set"
  exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tb/cells/sg13g2_slgcp_1.v
)
sources=("${rtl[@]}")
for model in "${models[@]}"; do
  listed=0
  for file in "${rtl[@]}"; do
    [ "$(basename "$file")" = "$(basename "$model")" ] && listed=1
  done
  [ $listed = 1 ] || sources+=("$model")
done
sources+=(tb/isar_target_tb.sv)

# BUILD
echo "building $build/obj/isar_target_tb from $rtl_dir"
start=$(date +%s.%N)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 \
    --top-module isar_target_tb -Mdir "$build/obj" -o isar_target_tb \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "PARTITION FAIL build failed, see $build/build.log"
  exit 1
fi

# RUN
log=$build/run.log
timeout 120 "$build/obj/isar_target_tb" > "$log" 2>&1
status=$?
seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')

# Verilator's own closing lines start with "- " and follow the bench's last line.
last=$(grep -v '^- ' "$log" | tail -n 1)
if [ $status -eq 0 ] && [ "$last" = "PARTITION PASS" ] && ! grep -q '%Error' "$log"; then
  echo "PARTITION PASS $seconds s, log in $log"
  exit 0
fi
reason=$(grep -m 1 '%Error' "$log" || echo "exit status $status, last line: $last")
echo "PARTITION FAIL $seconds s: $reason"
exit 1
