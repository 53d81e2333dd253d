#!/usr/bin/env bash
# Usage: scripts/flat_timing.sh [--no-spef] [--ideal] TOP_NETLIST TARGET_NETLIST [TOP_SPEF TARGET_SPEF]
set -u
cd "$(dirname "$0")/.."

parasitics=1
propagated=
while [ $# -gt 0 ]; do
  case "$1" in
    --no-spef) parasitics=0; shift ;;
    --ideal) propagated=0; shift ;;
    -*) echo "unknown option $1"; exit 2 ;;
    *) break ;;
  esac
done
if [ $parasitics = 1 ] && [ $# -ne 4 ]; then
  echo "usage: $0 [--no-spef] [--ideal] TOP_NETLIST TARGET_NETLIST [TOP_SPEF TARGET_SPEF]"
  exit 2
fi
if [ $parasitics = 0 ] && [ $# -ne 2 ]; then
  echo "usage: $0 --no-spef [--ideal] TOP_NETLIST TARGET_NETLIST"
  exit 2
fi

# openroad serves as well as the standalone timer
timer=${FLAT_STA:-sta}
command -v "$timer" >/dev/null || { echo "FLAT TIMING FAIL $timer is not on PATH"; exit 1; }
out=${FLAT_OUT:-build/owncheck/flat}
mkdir -p "$out"

failed=0
summary=()
for mode in func shift; do
  for corner in slow fast; do
    log=$out/${mode}_$corner.log
    top_spef=
    target_spef=
    # a SPEF path may name its corner as {corner}
    if [ $parasitics = 1 ]; then
      top_spef=${3//\{corner\}/$corner}
      target_spef=${4//\{corner\}/$corner}
    fi
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP_NETLIST=$1 FLAT_TARGET_NETLIST=$2 \
      FLAT_TOP_SPEF=$top_spef FLAT_TARGET_SPEF=$target_spef FLAT_PARASITICS=$parasitics \
      FLAT_PROPAGATED=$propagated FLAT_REPORT_DIR=$out \
      timeout 3600 "$timer" -no_init -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?

    # RESULT
    line=$(grep -E "^FLAT $mode $corner setup " "$log" | tail -n 1)
    boundary=$(grep -E "^FLAT boundary $mode $corner " "$log" | tail -n 1)
    through=$(grep -E "^FLAT through $mode $corner " "$log" | tail -n 1)
    verdict=PASS
    # A warning can mean a constraint that matched nothing, so it fails the run too.
    # OpenROAD's notice that its hierarchical link is new (ORD-0011) is the one exception.
    # The netlists leave out physical-only cells, so the parasitics name the
    # antenna diodes (the router's ANTENNA_* and the top's partition_antenna_*)
    # that the netlists lack. Only those warnings are let through; each
    # diode's pin capacitance, a fraction of a fF, is then left out.
    # core_clk and link_clk are asynchronous, and their crossings are held
    # by set_max_delay, so the timer's note that they share no period
    # (warning 1010) is expected too.
    warnings=$(grep -i -E '^\[?warning' "$log" | grep -v 'ORD-0011' \
      | grep -v -E '^Warning 1010: No common period was found between clocks core_clk and link_clk' \
      | grep -c -v -E 'spef line [0-9]+, (net|instance) (ANTENNA_|partition_antenna_)[^ ]* not found')
    if [ $status -ne 0 ] || [ -z "$line" ] || grep -q -E '^(FLAT ERROR|Error|\[ERROR)' "$log"; then
      verdict="FAIL (exit $status, see $log)"
    elif [ "$warnings" -ne 0 ]; then
      verdict="FAIL ($warnings warnings, see $log)"
    elif ! awk '{ if ($5 !~ /^-?[0-9.]+$/ || $7 !~ /^-?[0-9.]+$/ || $5 < 0 || $7 < 0) exit 1 }' <<< "$line"; then
      verdict="FAIL (slack negative or missing)"
    fi
    [ "$verdict" = PASS ] || failed=$((failed + 1))
    summary+=("${line:-FLAT $mode $corner no result}  $verdict")
    [ -n "$boundary" ] && summary+=("  ${boundary}")
    [ -n "$through" ] && summary+=("  ${through}")
  done
done

printf '%s\n' "${summary[@]}"
if [ $failed -ne 0 ]; then
  echo "FLAT TIMING FAIL $failed of 4 runs"
  exit 1
fi
echo "FLAT TIMING PASS"
