#!/usr/bin/env bash
# Single-token mutants of the release 1.3 step line, each through the twelve
# bench runs of the 1.3 tree: eco13_mutants.sh SOURCE FOLDER
# A mutant that no run kills passes only if Yosys proves it equal to the
# patched intake. MUTANT_ONLY (names) and MUTANT_RUNS (runs) narrow a trial.
set -u
cd "$(dirname "$0")/.."
source=$1
out=$2
original="      if (late_step && late_count != 16'hFFFF) begin"
runs=(workload behind core_reset link_reset framing reply_stall clip angles two_targets random
      "reply_stall +test_mode" "short_reset +test_mode")
[ -z "${MUTANT_RUNS:-}" ] || read -r -a runs <<< "$MUTANT_RUNS"
rm -rf "$out"
mkdir -p "$out"
grep -qxF "$original" "$source/rtl/isar_intake.sv" || { echo "MUTANTS FAIL no step line in $source"; exit 1; }

# MUTANTS
mutants=(
  "or|late_step || late_count != 16'hFFFF"
  "eq|late_step && late_count == 16'hFFFF"
  "fffe|late_step && late_count != 16'hFFFE"
  "fffd|late_step && late_count != 16'hFFFD"
  "7fff|late_step && late_count != 16'h7FFF"
  "zero|late_step && late_count != 16'h0000"
  "one|late_step && late_count != 16'h0001"
  "wide|late_step && late_count != 17'h1FFFF"
  "no_step|late_count != 16'hFFFF"
  "no_compare|late_step"
  "not_step|!late_step && late_count != 16'hFFFF"
  "counted|late_counted && late_count != 16'hFFFF"
  "held|descriptor_held && late_count != 16'hFFFF"
  "step_compare|late_step && late_step != 16'hFFFF"
  "le|late_step && late_count <= 16'hFFFF"
  "gt|late_step && late_count > 16'hFFFF"
  "ge|late_step && late_count >= 16'hFFFF"
  "xor|late_step ^ late_count != 16'hFFFF"
  "bit_or|late_step | late_count != 16'hFFFF"
  "bit_and|late_step & late_count != 16'hFFFF"
  "lt|late_step && late_count < 16'hFFFF"
)

if [ -n "${MUTANT_ONLY:-}" ]; then
  chosen=()
  for item in "${mutants[@]}"; do
    [[ " $MUTANT_ONLY " == *" ${item%%|*} "* ]] && chosen+=("$item")
  done
  mutants=("${chosen[@]}")
fi

mutate() {
  local name=$1 condition=$2
  local tree=$out/$name
  mkdir -p "$tree/tests"
  cp -r "$source/rtl" "$source/tb" "$source/model" "$tree"/
  cp -r "$source/tests/cases" "$tree/tests/cases"
  python3 - "$tree/rtl/isar_intake.sv" "$original" "      if ($condition) begin" <<'PYTHON'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(old + "\n", new + "\n"))
PYTHON
  (cd "$tree" && tb/run_bench.sh "${runs[@]}") > "$out/$name.bench" 2>&1
}

for item in "${mutants[@]}"; do
  while [ "$(jobs -r | wc -l)" -ge 2 ]; do sleep 2; done
  mutate "${item%%|*}" "${item#*|}" &
done
wait

# VERDICTS
status=0
killed=0
for item in "${mutants[@]}"; do
  name=${item%%|*}
  failing=$(awk '$2 == "FAIL"' "$out/$name.bench" | wc -l)
  passing=$(awk '$2 == "PASS"' "$out/$name.bench" | wc -l)
  if [ "$failing" -gt 0 ]; then
    killed=$((killed + 1))
    echo "MUTANT $name killed by $failing runs: $(awk '$2 == "FAIL" { print $1; exit }' "$out/$name.bench")"
  elif [ "$passing" -eq ${#runs[@]} ]; then
    cat > "$out/$name.ys" <<YOSYS
read_slang $source/rtl/isar_pkg.sv $source/rtl/isar_intake.sv --top isar_intake
rename isar_intake gold
design -stash gold
read_slang $source/rtl/isar_pkg.sv $out/$name/rtl/isar_intake.sv --top isar_intake
rename isar_intake gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
proc; async2sync; opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
YOSYS
    if yosys -q -s "$out/$name.ys" > "$out/$name.equiv" 2>&1; then
      echo "MUTANT $name survives, proved equal to the patch"
    else
      echo "MUTANT $name survives and is not proved equal: FAIL"
      status=1
    fi
  else
    echo "MUTANT $name: the bench did not run ($out/$name.bench): FAIL"
    status=1
  fi
done
echo "MUTANTS $killed of ${#mutants[@]} killed"
exit $status
