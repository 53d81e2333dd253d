#!/usr/bin/env bash
# Usage: scripts/check_no_512x64.sh [ROOT [CONFIG ...]]   (default build, every configuration)
set -euo pipefail
cd "$(dirname "$0")/.."

root=${1:-build}
shift || true
export CHECK_CONFIGS="$*"
pattern=RM_IHPSG13_1P_512x64
python=${PYTHON_EXE:-python3}
failed=0

[[ -d $root/ ]] || { echo "check_no_512x64: FAIL $root is missing"; exit 1; }

# REQUIRED INPUTS
# The netlists, layouts and GDS that the sign-off configurations name must exist.
required=$(python3 - <<'PYTHON'
import glob, os, re, tomllib
for path in os.environ["CHECK_CONFIGS"].split() or sorted(glob.glob("signoff/*.toml")):
    if path.endswith(".limits.toml"):
        continue
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    names = config.get("vars", {})
    for key in ("synth", "def", "gds"):
        value = config.get("files", {}).get(key)
        if value:
            print(re.sub(r"\$(\w+)", lambda match: names.get(match.group(1), match.group(0)), value))
PYTHON
)
[[ -n $required ]] || { echo "check_no_512x64: FAIL no netlist, DEF or GDS is named in signoff/"; exit 1; }
for file in $required; do
    if [[ ! -s $file ]]; then
        echo "check_no_512x64: FAIL missing $file"
        failed=1
    fi
done

# NETLISTS AND DEF
mapfile -t texts < <(find -L "$root/" -type f \( -name '*.v' -o -name '*.v.gz' -o -name '*.def' -o -name '*.def.gz' \) | sort)
for file in "${texts[@]}"; do
    if ! zcat -f -- "$file" > /dev/null; then
        echo "check_no_512x64: FAIL cannot read $file"
        failed=1
        continue
    fi
    hits=$(zcat -f -- "$file" | grep -c -- "$pattern" || true)
    if (( hits > 0 )); then
        echo "check_no_512x64: FAIL $file names $pattern ($hits lines)"
        failed=1
    fi
done

# GDS
# Cell names are read through KLayout, so a file that does not read fails.
mapfile -t layouts < <(find -L "$root/" -type f \( -name '*.gds' -o -name '*.gds.gz' \) | sort)
if (( ${#layouts[@]} )); then
    if ! "$python" - "$pattern" "${layouts[@]}" <<'PYTHON'
import sys
import klayout.db as db
pattern, files = sys.argv[1], sys.argv[2:]
failed = False
for path in files:
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        print(f"check_no_512x64: FAIL cannot read {path}: {error}")
        failed = True
        continue
    names = [cell.name for cell in layout.each_cell() if pattern in cell.name]
    if names:
        print(f"check_no_512x64: FAIL {path} holds {', '.join(sorted(names))}")
        failed = True
sys.exit(1 if failed else 0)
PYTHON
    then
        failed=1
    fi
fi

echo "check_no_512x64: ${#texts[@]} netlists and DEF files, ${#layouts[@]} GDS files under $root"
if (( failed )); then
    echo "check_no_512x64: FAIL"
    exit 1
fi
echo "check_no_512x64: PASS"
