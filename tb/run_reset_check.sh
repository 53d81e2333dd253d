#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

rtl_dir=${RTL_DIR:-rtl}
build=${RESET_CHECK_BUILD:-build/reset_check}
mkdir -p "$build"
start=$(date +%s.%N)

fail() {
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
  echo "RESET CHECK FAIL $* ($seconds s)"
  exit 1
}

if [ ! -d "$rtl_dir" ]; then
  fail "no RTL folder $rtl_dir"
fi
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in designs/isar_echo.json tb/isar_echo_tb.sv tb/isar_reset_check.sv tb/cells/sg13g2_slgcp_1.v; do
  [ -f "$file" ] || fail "missing $file"
done

# RTL FILES
# The top's file list, read from the folder that RTL_DIR names.
rtl=()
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
if [ ${#rtl[@]} -eq 0 ]; then
  fail "no RTL files listed"
fi
for file in "${rtl[@]}"; do
  case $file in
    -I*) ;;
    *) [ -f "$file" ] || fail "missing $file" ;;
  esac
done

# KIT MODELS
if [ -z "${PDK_ROOT:-}" ]; then
  fail "PDK_ROOT is not set"
fi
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
  [ -f "$model" ] || fail "missing $model"
  listed=0
  for file in "${rtl[@]}"; do
    [ "$(basename "$file")" = "$(basename "$model")" ] && listed=1
  done
  [ $listed = 1 ] || sources+=("$model")
done
sources+=(tb/isar_echo_tb.sv tb/isar_reset_check.sv)

# BUILD
echo "building $build/obj/isar_echo_tb from $rtl_dir with the reset checker, $(verilator --version)"
rm -rf "$build/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 \
    --top-module isar_echo_tb -Mdir "$build/obj" -o isar_echo_tb \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  fail "build failed, see $build/build.log"
fi

# RUNS
# Functional runs only, since test mode passes the raw pins. core_reset drops core_rst_n alone
# between link edges, also 2.0 ns before an edge with a packet open, and link_reset drops
# link_rst_n alone between core edges in the payload of a grid write. reply_stall and random
# add both resets with replies and traffic in flight.
runs=(
  "+test=core_reset"
  "+test=link_reset"
  "+test=reply_stall"
  "+test=random"
)
failed=""
logs=()
for entry in "${runs[@]}"; do
  run=$(sed -e 's/+test=//; s/ +/,/g; s/+//g' <<< "$entry")
  log=$build/$run.log
  logs+=("$log")
  read -r -a plusargs <<< "$entry"
  run_start=$(date +%s.%N)
  timeout 120 "$build/obj/isar_echo_tb" "${plusargs[@]}" +period_ns=8.51 > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$run_start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')

  # Verilator's own closing lines start with "- ", and the checker counts follow the bench's
  # last line.
  last=$(grep -v -E '^- |^RESET CHECK ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    printf '%-22s PASS %6s s\n' "$run" "$seconds"
  else
    reason=$(grep -m 1 -E '%Error|^BENCH FAIL' "$log" || echo "exit status $status, last line: $last")
    printf '%-22s FAIL %6s s  %s\n' "$run" "$seconds" "$reason"
    [ -n "$failed" ] || failed="$run: $reason"
  fi
done
if [ -n "$failed" ]; then
  fail "$failed"
fi

# CHECKER COUNTS
# Every run must report the same six checkers, and each checker must have judged changes at
# its clock's edges and seen a reset of the other domain alone in some run.
summary=$(python3 - "${logs[@]}" <<'PYTHON'
import re
import sys

totals = {}
check_sets = []
for log in sys.argv[1:]:
    checks = set()
    for line in open(log):
        line = line.strip()
        if not line.startswith("RESET "):
            continue
        match = re.match(r"RESET CHECK (\S+) at_edges (\d+) in_reset (\d+) skipped (\d+) other_resets (\d+)$", line)
        if not match:
            print(f"unparsed line in {log}: {line}")
            sys.exit(1)
        path = match.group(1)
        counts = [int(match.group(i)) for i in range(2, 6)]
        checks.add(path)
        known = totals.setdefault(path, [0, 0, 0, 0])
        for i, count in enumerate(counts):
            known[i] += count
    check_sets.append(checks)

if len(totals) != 6 or any(checks != check_sets[0] for checks in check_sets):
    print(f"{len(totals)} checkers reported, 6 expected in every run")
    sys.exit(1)
for path, (at_edges, in_reset, skipped, other_resets) in sorted(totals.items()):
    if at_edges == 0 or other_resets == 0:
        print(f"{path} judged {at_edges} changes and saw {other_resets} resets of the other domain alone")
        sys.exit(1)
print("; ".join(f"{path.split('.')[-1]} {totals[path][0]} changes at edges, {totals[path][3]} other resets"
                for path in sorted(totals)))
PYTHON
)
status=$?
if [ $status -ne 0 ] || [ -z "$summary" ]; then
  fail "${summary:-checker report unreadable}"
fi
seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
echo "$summary"
echo "RESET CHECK PASS ($seconds s, logs in $build/)"
