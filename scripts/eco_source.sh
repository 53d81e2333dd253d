#!/usr/bin/env bash
# Copy of the sources with the release 1.1 patches applied: eco_source.sh FOLDER
set -euo pipefail
cd "$(dirname "$0")/.."
folder=$1

rm -rf "$folder"
mkdir -p "$folder/tests"
cp -r rtl tb model "$folder"/
cp -r tests/cases "$folder/tests/cases"

for patch in eco/*.patch; do
  patch --quiet --batch --forward --no-backup-if-mismatch -p1 -d "$folder" < "$patch" || {
    echo "eco_source: $patch does not apply" >&2
    exit 1
  }
done
find "$folder" -name '*.rej' -o -name '*.orig' | grep . && { echo "eco_source: leftovers of a patch" >&2; exit 1; }
echo "eco_source: $(ls eco/*.patch | wc -l) patches applied in $folder"
