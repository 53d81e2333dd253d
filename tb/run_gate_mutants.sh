#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

mutants=(top22 target9)
build=build/gates/mutants
failed=0

# REAL RTL
# Every build has its own folder, so that this script and tb/run_gates.sh can run side by side.
mkdir -p "$build/rtl"
GATES_BUILD=$build/rtl tb/run_gates.sh > "$build/rtl/gates.log" 2>&1
status=$?
result=$(grep -m 1 -E '^GATES (PASS|FAIL)' "$build/rtl/gates.log")
if [ $status -eq 0 ] && [[ $result == "GATES PASS"* ]]; then
  printf '%-8s passes: %s\n' rtl "$result"
else
  printf '%-8s does not pass: %s\n' rtl "${result:-no verdict, see $build/rtl/gates.log}"
  failed=1
fi

# MUTANTS
# Each patch goes onto a fresh copy of rtl/, and must fail the gate check with an error
# from the checker, not from the testbench.
for name in "${mutants[@]}"; do
  patch_file=tests/cases/mutants/$name.patch
  copy=$build/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  if [ ! -f "$patch_file" ]; then
    printf '%-8s missing %s\n' "$name" "$patch_file"
    failed=1
    continue
  fi
  cp -r rtl "$copy/rtl"

  # Each hunk must match exactly at its stated line, so a patch that has drifted from the
  # RTL fails here instead of landing somewhere else.
  python3 - "$patch_file" "$copy" > "$copy/patch.log" 2>&1 <<'EOF'
import re
import sys

patch_lines = open(sys.argv[1]).read().splitlines(keepends=True)
index = 0
while index < len(patch_lines):
    if not patch_lines[index].startswith("--- "):
        index += 1
        continue
    path = sys.argv[2] + "/" + patch_lines[index + 1][4:].strip().split("/", 1)[1]
    lines = open(path).read().splitlines(keepends=True)
    index += 2
    shift = 0
    while index < len(patch_lines) and patch_lines[index].startswith("@@"):
        header = re.match(r"@@ -(\d+)(?:,(\d+))? \+\d+(?:,(\d+))? @@", patch_lines[index])
        start = int(header.group(1)) - 1 + shift
        old_count = int(header.group(2) or 1)
        new_count = int(header.group(3) or 1)
        index += 1
        old, new = [], []
        while len(old) < old_count or len(new) < new_count:
            line = patch_lines[index]
            if line[:1] not in (" ", "-", "+"):
                sys.exit(f"unreadable hunk line {index + 1} of {sys.argv[1]}")
            if line[0] != "+":
                old.append(line[1:])
            if line[0] != "-":
                new.append(line[1:])
            index += 1
        if lines[start:start + len(old)] != old:
            sys.exit(f"hunk at line {start + 1} of {path} does not match")
        lines[start:start + len(old)] = new
        shift += len(new) - len(old)
    open(path, "w").write("".join(lines))
    print(f"patched {path}")
EOF
  status=$?
  if [ $status -ne 0 ] || diff -rq rtl "$copy/rtl" > /dev/null; then
    printf '%-8s patch does not apply, see %s\n' "$name" "$copy/patch.log"
    failed=1
    continue
  fi

  RTL_DIR=$copy/rtl GATES_BUILD=$copy tb/run_gates.sh > "$copy/gates.log" 2>&1
  status=$?
  result=$(grep -m 1 -E '^GATES (PASS|FAIL)' "$copy/gates.log")
  if [ $status -ne 0 ] && [[ $result == "GATES FAIL"* ]] && grep -q 'isar_gate_check.sv' <<< "$result"; then
    printf '%-8s fails as it must: %s\n' "$name" "${result#GATES FAIL }"
  else
    printf '%-8s not caught by the gate checker: %s\n' "$name" "${result:-no verdict, see $copy/gates.log}"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "GATE MUTANTS PASS"
  exit 0
fi
echo "GATE MUTANTS FAIL"
exit 1
