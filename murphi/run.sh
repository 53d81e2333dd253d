#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
out=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-2}
limit=300
mkdir -p "$out"

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "FAIL $tool not found (apt-get install -y rumur)" >&2
        exit 1
    fi
done

# BUILD AND RUN ONE MODEL
# check NAME SOURCE EXPECT, where EXPECT is "pass" or the error text the
# model must stop on.
failures=0
check() {
    local name=$1 source=$2 expect=$3
    local log=$out/$name.log

    if ! rumur --quiet --threads "$threads" --pack-state off \
            --output "$out/$name.c" "$source" \
        || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
        echo "FAIL $name did not build"
        failures=$((failures + 1))
        return
    fi

    local start=$SECONDS status=0
    timeout "$limit" "$out/$name" >"$log" 2>&1 || status=$?
    local seconds=$((SECONDS - start))
    local states
    states=$(awk '$2 == "states," { print $1 " states" }' "$log")

    if [ "$status" -eq 124 ]; then
        echo "FAIL $name ran past $limit s"
        failures=$((failures + 1))
        return
    fi
    if [ -z "$states" ]; then
        echo "FAIL $name printed no state count (exit $status), see $log"
        failures=$((failures + 1))
        return
    fi

    if [ "$expect" = pass ]; then
        if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
            echo "PASS $name: $states in $seconds s"
        else
            echo "FAIL $name: $(grep -A2 'error trace for' "$log" | tail -1 | sed 's/^[[:space:]]*//'), see $log"
            failures=$((failures + 1))
        fi
    else
        if [ "$status" -ne 0 ] && grep -q "$expect" "$log"; then
            echo "PASS $name stops on \"$expect\" after $states"
        else
            echo "FAIL $name did not stop on \"$expect\" (exit $status), see $log"
            failures=$((failures + 1))
        fi
    fi
}

# Write a copy of a model with one constant changed, and fail when the
# constant is not found.
variant() {
    local source=$1 from=$2 to=$3 target=$4
    grep -q "^  $from" "$source" || { echo "FAIL no \"$from\" in $source" >&2; exit 1; }
    sed "s/^  $from/  $to/" "$source" >"$target"
}

# PLANNED MODELS
check credit_links "$here/credit_links.m" pass
check accumulator "$here/accumulator.m" pass

# BAD INPUTS
# Each check is seen to fail once. A gather that starts while the previous
# line is still waiting overwrites it, and a gap of two idle cycles puts
# the next target's read on the edge of a pending write.
variant "$here/credit_links.m" "GATHER_WAITS_FOR_LINE: true;" \
    "GATHER_WAITS_FOR_LINE: false;" "$out/credit_links_no_wait.m"
check credit_links_no_wait "$out/credit_links_no_wait.m" \
    "gather overwrote a line word not yet sent"

variant "$here/accumulator.m" "GAP: 8;" "GAP: 2;" "$out/accumulator_gap2.m"
check accumulator_gap2 "$out/accumulator_gap2.m" \
    "read and write of one address in one cycle"

# Three idle cycles are the least that this pipeline needs.
variant "$here/accumulator.m" "GAP: 8;" "GAP: 3;" "$out/accumulator_gap3.m"
check accumulator_gap3 "$out/accumulator_gap3.m" pass

if [ "$failures" -ne 0 ]; then
    echo "$failures model check(s) failed"
    exit 1
fi
echo "all model checks passed"
