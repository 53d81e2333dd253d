#!/usr/bin/env bash
# Copy of the sources with release patches applied: eco_source.sh FOLDER [SERIES...]
# Each series is a folder of patches (eco for release 1.1, eco/1.3 on top of
# it), applied in the order given.
set -euo pipefail
cd "$(dirname "$0")/.."
folder=$1
shift
series=("${@:-eco}")

rm -rf "$folder"
mkdir -p "$folder/tests"
cp -r rtl tb model "$folder"/
cp -r tests/cases "$folder/tests/cases"

count=0
for directory in "${series[@]}"; do
  patches=("$directory"/*.patch)
  [[ -e ${patches[0]} ]] || { echo "eco_source: no patches in $directory" >&2; exit 1; }
  for patch in "${patches[@]}"; do
    patch --quiet --batch --forward --no-backup-if-mismatch -p1 -d "$folder" < "$patch" || {
      echo "eco_source: $patch does not apply" >&2
      exit 1
    }
    count=$((count + 1))
  done
done
find "$folder" -name '*.rej' -o -name '*.orig' | grep . && { echo "eco_source: leftovers of a patch" >&2; exit 1; }
echo "eco_source: $count patches applied in $folder"
