#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

rtl_dir=${RTL_DIR:-rtl}
build=${GATES_BUILD:-build/gates}
mkdir -p "$build"
start=$(date +%s.%N)

fail() {
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
  echo "GATES FAIL $* ($seconds s)"
  exit 1
}

if [ ! -d "$rtl_dir" ]; then
  fail "no RTL folder $rtl_dir"
fi
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in designs/isar_echo.json tb/isar_echo_tb.sv tb/isar_gate_check.sv tb/cells/sg13g2_slgcp_1.v; do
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
sources+=(tb/isar_echo_tb.sv tb/isar_gate_check.sv)

# BUILD
echo "building $build/obj/isar_echo_tb from $rtl_dir with the gate checker, $(verilator --version)"
rm -rf "$build/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 \
    --top-module isar_echo_tb -Mdir "$build/obj" -o isar_echo_tb \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  fail "build failed, see $build/build.log"
fi

# RUNS
# The workload opens every gate. core_reset adds a core reset in mid grid load, and
# short_reset resets between two edges in mid-pulse, once while a line is in the IFFT.
runs=(
  "+test=workload"
  "+test=core_reset"
  "+test=short_reset +test_mode"
)
failed=""
logs=()
for entry in "${runs[@]}"; do
  run=$(sed -e 's/+test=//; s/ +/,/g; s/+//g' <<< "$entry")
  log=$build/$run.log
  logs+=("$log")
  read -r -a plusargs <<< "$entry"
  run_start=$(date +%s.%N)
  timeout 60 "$build/obj/isar_echo_tb" "${plusargs[@]}" +period_ns=8.51 > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$run_start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')

  # Verilator's own closing lines start with "- ", and the gate counts follow the bench's
  # last line.
  last=$(grep -v -E '^- |^GATE ' "$log" | tail -n 1)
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

# GATE ACTIVITY
# Every gate must have opened in at least one run, every run must report the same gates,
# and each idle window must be reached exactly, so that it is neither too wide nor unused.
summary=$(python3 - "${logs[@]}" <<'EOF'
import re
import sys

opened = {}
idle = {}
gate_sets = []
for log in sys.argv[1:]:
    gates = set()
    for line in open(log):
        match = re.match(r"GATE OPENED (\S+) (\d+)$", line.strip())
        if match:
            path, rises = match.group(1), int(match.group(2))
            gates.add(path)
            opened[path] = opened.get(path, 0) + rises
            continue
        match = re.match(r"GATE IDLE (\S+) longest (-?\d+) allowed (\d+) checked (\d+) skipped (\d+)$", line.strip())
        if match:
            path = match.group(1)
            longest, allowed, checked = (int(match.group(i)) for i in (2, 3, 4))
            known = idle.setdefault(path, [-1, allowed, 0])
            known[0] = max(known[0], longest)
            known[2] += checked
            gates.add(path)
            continue
        if line.startswith("GATE "):
            print(f"unparsed line in {log}: {line.strip()}")
            sys.exit(1)
    gate_sets.append(gates)

if not opened or any(gates != gate_sets[0] for gates in gate_sets):
    print("the runs do not report the same gates")
    sys.exit(1)
if len(idle) != 2:
    print(f"{len(idle)} idle checks reported, 2 expected")
    sys.exit(1)
closed = sorted(path for path, rises in opened.items() if rises == 0)
if closed:
    print(f"{len(closed)} gates never opened, the first {closed[0]}")
    sys.exit(1)
for path, (longest, allowed, checked) in sorted(idle.items()):
    if checked == 0 or longest != allowed:
        print(f"{path} ran on at most {longest} edges against {allowed} allowed")
        sys.exit(1)
print(f"{len(opened)} gates opened, fewest rises {min(opened.values())}; idle windows reached: "
      + ", ".join(f"{path.split('.')[-2]} {longest}" for path, (longest, _, _) in sorted(idle.items())))
EOF
)
status=$?
if [ $status -ne 0 ] || [ -z "$summary" ]; then
  fail "${summary:-gate report unreadable}"
fi
seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
echo "$summary"
echo "GATES PASS ($seconds s, logs in $build/)"
