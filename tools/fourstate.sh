#!/usr/bin/env bash
# Usage: tools/fourstate.sh [--rtl DIR] [NETLIST ...]
set -u
cd "$(dirname "$0")/.."

out=${FOURSTATE_OUT:-build/owncheck/fourstate}
rtl_root=.
netlists=()
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_root=${2:?--rtl needs a folder}; shift 2 ;;
    -*) echo "unknown option $1"; exit 2 ;;
    *) netlists+=("$1"); shift ;;
  esac
done

fail() {
  echo "FOURSTATE FAIL $*"
  exit 1
}

command -v poppy >/dev/null || fail "poppy is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
mkdir -p "$out"

# SOURCES
# The RTL of designs/isar_echo.json (read from DIR with --rtl), or else the
# netlists given, which run on the kit's cell models.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sources=()
if [ ${#netlists[@]} -eq 0 ]; then
  name=rtl
  [ "$rtl_root" = . ] || name=rtl_$(basename "$rtl_root")
  mapfile -t listed < <(python3 -c '
import json
print("\n".join(json.load(open("designs/isar_echo.json"))["files"]))') || fail "cannot read designs/isar_echo.json"
  [ ${#listed[@]} -gt 0 ] || fail "designs/isar_echo.json lists no files"
  for file in "${listed[@]}"; do
    sources+=("$rtl_root/$file")
  done
  sources+=(tb/cells/sg13g2_slgcp_1.v)
else
  name=netlist
  sources+=("${netlists[@]}" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
fi
sources+=(
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tb/fourstate_tb.sv
)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
printf '%s\n' "${sources[@]}" > "$out/$name.f"

# RUN
# Delays and timing checks are off, because the SRAM models' zero-delay
# checks would report a hold failure at every macro edge.
log=$out/$name.log
echo "simulating $name from ${#sources[@]} files, log in $log"
timeout 3600 poppy sim -f "$out/$name.f" --top fourstate_tb --timescale 1ns/1ps -nospecify \
  --seed 1 --build-threads 2 --threads 1 > "$log" 2>&1
status=$?
grep -E '^(ERROR|checked|CHECK)' "$log" | head -20

last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
if [ $status -ne 0 ]; then
  fail "$name: simulator exit status $status, last line: $last"
fi
if grep -q '^CHECK FAIL' "$log" || [ "$last" != "CHECK PASS" ]; then
  fail "$name: last line: $last"
fi
echo "FOURSTATE PASS $name"
