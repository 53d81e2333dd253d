#!/usr/bin/env bash
# The 1.1 bench must fail on the 1.3 RTL at link_reset alone, and the 1.3
# bench must fail on the 1.1 RTL: eco13_cross.sh [FOLDER [INTAKE]]
# INTAKE, in place of the 1.3 intake, serves to see the check fail.
set -u
cd "$(dirname "$0")/.."
out=${1:-build/eco13/cross}
intake13=${2:-}
rm -rf "$out"
mkdir -p "$out"

# TREES
scripts/eco_source.sh "$out/bench11_rtl13" eco > /dev/null || exit 1
scripts/eco_source.sh "$out/bench13_rtl11" eco eco/1.3 > /dev/null || exit 1
intake11=$(mktemp)
cp "$out/bench11_rtl13/rtl/isar_intake.sv" "$intake11"
cp "$out/bench13_rtl11/rtl/isar_intake.sv" "$out/bench11_rtl13/rtl/isar_intake.sv"
cp "$intake11" "$out/bench13_rtl11/rtl/isar_intake.sv"
rm -f "$intake11"
[ -z "$intake13" ] || cp "$intake13" "$out/bench11_rtl13/rtl/isar_intake.sv"

# RUNS
runs=(workload behind core_reset link_reset framing reply_stall clip angles two_targets random
      "reply_stall +test_mode" "short_reset +test_mode")
(cd "$out/bench11_rtl13" && tb/run_bench.sh "${runs[@]}") > "$out/bench11_rtl13.txt" 2>&1
(cd "$out/bench13_rtl11" && tb/run_bench.sh link_reset) > "$out/bench13_rtl11.txt" 2>&1

status=0
failing=$(awk '$2 == "FAIL" { print $1 }' "$out/bench11_rtl13.txt" | tr '\n' ' ')
passing=$(awk '$2 == "PASS"' "$out/bench11_rtl13.txt" | wc -l)
if [ "$failing" = "link_reset " ] && [ "$passing" -eq $(( ${#runs[@]} - 1 )) ]; then
  echo "CROSS PASS 1.1 bench on 1.3 RTL fails at link_reset alone: $(grep '^link_reset' "$out/bench11_rtl13.txt")"
else
  echo "CROSS FAIL 1.1 bench on 1.3 RTL: failing runs '${failing}', $passing passing (see $out/bench11_rtl13.txt)"
  status=1
fi
if grep -q '^link_reset *FAIL' "$out/bench13_rtl11.txt"; then
  echo "CROSS PASS 1.3 bench on 1.1 RTL fails: $(grep '^link_reset' "$out/bench13_rtl11.txt")"
else
  echo "CROSS FAIL 1.3 bench on 1.1 RTL does not fail (see $out/bench13_rtl11.txt)"
  status=1
fi
exit $status
