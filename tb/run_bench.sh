#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

rtl_dir=${RTL_DIR:-rtl}
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

# RTL FILES
# The top's file list, read from the folder that RTL_DIR names.
rtl=()
if [ -f designs/isar_echo.json ]; then
  mapfile -t rtl < <(RTL_DIR=$rtl_dir python3 -c '
import json, os
design = json.load(open("designs/isar_echo.json"))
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

# KIT MODELS
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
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
sources+=(tb/isar_echo_tb.sv)

# BUILD
echo "building $build/obj/isar_echo_tb from ${#sources[@]} files in $rtl_dir"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 \
    --top-module isar_echo_tb -Mdir "$build/obj" -o isar_echo_tb \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

# RUNS
# Each run is a plusargs entry of the design file, or a case name given here.
runs=()
if [ $# -eq 0 ]; then
  while IFS= read -r entry; do
    runs+=("$entry")
  done < <(python3 -c 'import json; [print(p) for p in json.load(open("designs/isar_echo.json"))["bench"]["plusargs"]]')
else
  for name in "$@"; do
    runs+=("+test=$name")
  done
fi
failed=0
for entry in "${runs[@]}"; do
  run=$(sed -e 's/+test=//; s/ +/,/g; s/+//g' <<< "$entry")
  log=$build/$run.log
  start=$(date +%s.%N)
  read -r -a plusargs <<< "$entry"
  "$build/obj/isar_echo_tb" "${plusargs[@]}" +period_ns=8.51 > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')

  # Verilator's own closing lines start with "- " and follow the bench's last line.
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    printf '%-22s PASS %6s s  %s\n' "$run" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 '^BENCH FAIL' "$log" || echo "exit status $status, last line: $last")
    printf '%-22s FAIL %6s s  %s\n' "$run" "$seconds" "$reason"
  fi
done
echo "$(( ${#runs[@]} - failed )) of ${#runs[@]} runs pass, logs in $build/"
[ $failed -eq 0 ]
